# Scheduler bench and integration runs of the imd top against the reference model
.PHONY: unit-ctrl
unit: unit-ctrl

CTRL_BUILD := build/ctrl
CTRL_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CTRL_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CTRL_MODELS := $(CTRL_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CTRL_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(CTRL_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	tests/unit/ctrl_slgcp_model.sv
CTRL_STREAMS := short:--band=2,2,4,28,400 \
	steady:--band=6,2,12,20,250:--seed=7 \
	bands:--band=1,4,4,33,900:--band=3,2,6,12,100:--seed=3:+stall=40 \
	gaps:--band=4,4,16,40,2000:--seed=5:+starve=93:+stall=20 \
	wide:--band=120,2,124,30,600:--seed=11 \
	tall:--band=1,68,68,45,3000:--seed=13:+stall=10

CTRL_SCHEDULER_RUNS := +seed=1 \
	+width=1,+height=2,+pairs=6,+seed=2 \
	+width=5,+height=6,+pairs=40,+fill_gap=0,+readout_gap=0,+seed=3 \
	+width=2,+height=4,+pairs=20,+fill_gap=2000,+readout_gap=600,+seed=4 \
	+width=120,+height=2,+pairs=130,+fill_gap=0,+readout_gap=50,+seed=5

$(CTRL_BUILD)/ctrl_scheduler_tb: rtl/imd_pkg.sv rtl/imd_scheduler.sv tests/unit/ctrl_scheduler_tb.sv
	mkdir -p $(CTRL_BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
		--top-module ctrl_scheduler_tb -Mdir $(CTRL_BUILD)/scheduler_obj -o ../ctrl_scheduler_tb $^

$(CTRL_BUILD)/ctrl_imd_tb: $(CTRL_RTL) $(CTRL_MODELS) tests/unit/ctrl_imd_tb.sv
	mkdir -p $(CTRL_BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
		+define+FUNCTIONAL --top-module ctrl_imd_tb -Mdir $(CTRL_BUILD)/obj \
		-o ../ctrl_imd_tb $(CTRL_MODELS) $(CTRL_RTL) tests/unit/ctrl_imd_tb.sv

unit-ctrl: $(CTRL_BUILD)/ctrl_scheduler_tb $(CTRL_BUILD)/ctrl_imd_tb
	set -e; for run in $(CTRL_SCHEDULER_RUNS); do \
		$(CTRL_BUILD)/ctrl_scheduler_tb $$(echo $$run | tr ',' ' ') | tee $(CTRL_BUILD)/scheduler.log; \
		grep -q '^CTRL PASS' $(CTRL_BUILD)/scheduler.log; \
	done
	set -e; for stream in $(CTRL_STREAMS); do \
		name=$${stream%%:*}; fields=$$(echo $${stream#*:} | tr ':' ' '); \
		options=$$(for field in $$fields; do case $$field in --*) echo $$field;; esac; done); \
		plusargs=$$(for field in $$fields; do case $$field in +*) echo $$field;; esac; done); \
		python3 tests/unit/ctrl_stream.py --prefix $(CTRL_BUILD)/$$name $$options; \
		$(CTRL_BUILD)/ctrl_imd_tb +prefix=$(CTRL_BUILD)/$$name $$plusargs | tee $(CTRL_BUILD)/$$name.log; \
		grep -q '^CTRL PASS' $(CTRL_BUILD)/$$name.log; \
	done
