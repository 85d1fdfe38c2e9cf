# BENCH
# Builds the top-level bench with Verilator from design.json and runs every
# plusargs entry of its "bench" key, as the sign-off bench check does.
.PHONY: bench bench-build cases

TB_PYTHON ?= python3
TB_VERILATOR ?= verilator
TB_THREADS ?= 4
TB_PERIOD_NS ?= 7.407
TB_BUILD ?= build/tb
TB_OBJ := $(TB_BUILD)/obj
TB_LOGS := $(TB_BUILD)/logs

TB_JSON = $(TB_PYTHON) -c 'import json, sys; d = json.load(open("design.json")); print(" ".join(eval(sys.argv[1])))'
TB_RTL ?= $(shell $(TB_JSON) 'd["files"]')
TB_FILES ?= $(shell $(TB_JSON) 'd["bench"]["files"]')
TB_TOP ?= $(shell $(TB_JSON) '[d["bench"]["top"]]')

TB_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TB_MODELS := $(TB_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
             $(TB_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
             $(TB_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(TB_CELLS)/sg13g2_stdcell.v \
             $(TB_CELLS)/sg13g2_udp.v

TB_FLAGS := --binary --timing --timescale 1ns/1ps -j $(TB_THREADS) \
            -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
            +define+FUNCTIONAL --top-module $(TB_TOP)

bench-build:
	mkdir -p $(TB_OBJ)
	$(TB_VERILATOR) $(TB_FLAGS) --Mdir $(TB_OBJ) -o V$(TB_TOP) \
	  $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/build.log; exit 1; }

# Every run must end with BENCH PASS; the first failing run is printed.
bench: bench-build
	mkdir -p $(TB_LOGS)
	@$(TB_PYTHON) -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' \
	| { status=0; \
	    while read -r args; do \
	      name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	      start=$$(date +%s%N); \
	      $(TB_OBJ)/V$(TB_TOP) $$args +period_ns=$(TB_PERIOD_NS) > $(TB_LOGS)/$$name.log 2>&1; \
	      ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	      last=$$(grep -v '^- ' $(TB_LOGS)/$$name.log | tail -1); \
	      if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion' $(TB_LOGS)/$$name.log; then \
	        printf 'PASS %-28s %6d ms\n' "$$name" "$$ms"; \
	      else \
	        printf 'FAIL %-28s %6d ms\n' "$$name" "$$ms"; status=1; \
	      fi; \
	      grep '^FIGURE' $(TB_LOGS)/$$name.log || true; \
	    done; exit $$status; }

cases:
	$(TB_PYTHON) tests/gen_cases.py
