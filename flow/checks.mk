CHECKS_BUILD ?= build/checks
CHECKS_FLOW ?= $(or $(FLOW_BUILD),build/flow)
CHECKS_THREADS ?= 4
CHECKS_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
CHECKS_LIBERTY ?= $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECKS_RAMS := $(addprefix $(CHECKS_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: checks scan-check reset-check

checks: scan-check reset-check

# SCAN SHIFT
# Cells are modelled from the Liberty because its flops update by nonblocking assignment. Flops behind
# the root clock gates then shift without a race.
SCAN_ODB ?= $(CHECKS_FLOW)/3_place.odb
SCAN_NETLIST ?= $(CHECKS_BUILD)/scan/imd_scan.v
SCAN_SEED ?= 1
SCAN_DIR := $(CHECKS_BUILD)/scan
# The simulator build took 3.5 minutes beside the release 1.1 sign-off runs, and was stopped at its
# old 5-minute limit beside the ECO's sign-off run and the frozen power check (release 1.2 run), so it
# may take 30.
SCAN_BUILD_TIMEOUT ?= 1800

scan-check:
	@test -f $(SCAN_ODB) || { echo "SCAN FAIL no placed database $(SCAN_ODB)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	CHECK_ODB=$(SCAN_ODB) CHECK_OUT=$(SCAN_DIR) timeout 120 openroad -threads $(CHECKS_THREADS) -no_init -no_splash \
	  -exit -log $(SCAN_DIR)/netlist.log scripts/scan_shift.tcl
	@test -f $(SCAN_NETLIST) || { echo "SCAN FAIL no netlist $(SCAN_NETLIST)"; exit 1; }
	timeout 60 yosys -q -l $(SCAN_DIR)/cells.log \
	  -p "read_liberty -ignore_miss_func $(CHECKS_LIBERTY); write_verilog -noattr $(SCAN_DIR)/cells.v"
	rm -rf $(SCAN_DIR)/obj
	timeout $(SCAN_BUILD_TIMEOUT) verilator --binary --timing -j $(CHECKS_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL \
	  --top-module scan_shift -Mdir $(SCAN_DIR)/obj -o scan_shift scripts/scan_shift.sv $(SCAN_NETLIST) \
	  $(SCAN_DIR)/cells.v $(CHECKS_RAMS) > $(SCAN_DIR)/build.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/build.log; echo "SCAN FAIL simulator build"; exit 1; }
	timeout 60 $(SCAN_DIR)/obj/scan_shift $$(cat $(SCAN_DIR)/scan_lengths.txt) +seed=$(SCAN_SEED) \
	  > $(SCAN_DIR)/scan_shift.log 2>&1; cat $(SCAN_DIR)/scan_shift.log
	@grep -q "^SCAN PASS" $(SCAN_DIR)/scan_shift.log

# RESET X CHECK
# The resets are released together, then the core reset 30 cycles late, then the fabric reset, since
# either may be released first. Flop outputs get 100 ps in a run-time copy of the kit models. With
# zero delay a flop behind a clock gate can take its neighbour's new value in the same time step.
RESET_NETLIST ?= $(CHECKS_FLOW)/1_synth.v
RESET_DIR := $(CHECKS_BUILD)/reset

reset-check:
	@test -f $(RESET_NETLIST) || { echo "XCHECK FAIL no netlist $(RESET_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_DIR)
	sed 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  > $(RESET_DIR)/sg13g2_stdcell.v
	rm -f $(RESET_DIR)/reset_xcheck.vvp
	timeout 120 iverilog -g2012 -DFUNCTIONAL -s reset_xcheck -o $(RESET_DIR)/reset_xcheck.vvp scripts/reset_xcheck.sv \
	  $(RESET_NETLIST) $(RESET_DIR)/sg13g2_stdcell.v $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECKS_RAMS) \
	  > $(RESET_DIR)/compile.log 2>&1 || { grep -v "sorry: ifnone" $(RESET_DIR)/compile.log; echo "XCHECK FAIL compile"; exit 1; }
	status=0; for order in together:"" core_late:+core_hold=30 fabric_late:+fabric_hold=30; do \
	  name=$${order%%:*}; log=$(RESET_DIR)/reset_xcheck_$$name.log; \
	  timeout 120 vvp -n $(RESET_DIR)/reset_xcheck.vvp $${order#*:} > $$log 2>&1; \
	  echo "$$name: $$(grep '^XCHECK' $$log)"; \
	  grep -q "^XCHECK PASS" $$log || { cat $$log; status=1; }; \
	done; exit $$status

# CLOCK TREE
# One openroad session a corner and mode, so that no clock latency mixes corners. The slow and fast
# runs read the corner extractions beside CLOCK_SPEF (NAME_slow.spef, NAME_fast.spef), whose wire
# capacitance carries the rules' spread. An empty CLOCK_SPEF takes placement estimates, for a
# database before extraction. Any warning of the SPEF reader fails the run, because a node that it
# cannot place leaves that net's wires out.
CLOCK_ODB ?= $(CHECKS_FLOW)/6_final.odb
CLOCK_SPEF ?= $(CHECKS_FLOW)/6_final.spef
clock_spef = $(if $(CLOCK_SPEF),$(if $(filter typ,$(1)),$(CLOCK_SPEF),$(CLOCK_SPEF:.spef=_$(1).spef)))
CLOCK_DIR ?= build/clockcheck
CLOCK_SLEW_LIMIT ?= 0.150
CLOCK_SLOW_LEAD_MIN ?= 0.5
CLOCK_SLOW_LEAD_MAX ?= 1.1
CLOCK_FAST_LEAD_MIN ?= 0.0
CLOCK_RUNS := clock-typ-func clock-typ-shift clock-slow-func clock-slow-shift clock-fast-func clock-fast-shift
CLOCK_VIEWS := $(foreach corner,typ_1p20V_25C slow_1p08V_125C fast_1p32V_m55C,\
  $(foreach macro,$(FLOW_MACROS),$(CLOCK_DIR)/views/$(macro)_$(corner).lib))

.PHONY: clock-check $(CLOCK_RUNS)
.NOTPARALLEL: clock-check

clock-check: $(CLOCK_RUNS)
	@echo "Worst clock slew by corner and mode, limit $(CLOCK_SLEW_LIMIT) ns at typ"
	@grep -h "^worst slew" $(addprefix $(CLOCK_DIR)/,$(addsuffix .log,$(CLOCK_RUNS)))
	@echo "Register clock arrival by corner and mode (ns), late at slow and typ, early at fast"
	@grep -h "^register arrival" $(addprefix $(CLOCK_DIR)/,$(addsuffix .log,$(CLOCK_RUNS)))
	@grep -h "^tree nets crossing or round a RAM\|^Clock tree nets over or round a RAM: not judged" \
	  $(CLOCK_DIR)/clock-typ-func.log
	@if grep -h "^CLOCK FAIL" $(addprefix $(CLOCK_DIR)/,$(addsuffix .log,$(CLOCK_RUNS))); then \
	  echo "CLOCK FAIL"; exit 1; fi
	@echo "CLOCK PASS"

$(CLOCK_VIEWS): $(CLOCK_DIR)/views/%.lib: $(FLOW_PLATFORM)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

$(CLOCK_RUNS): clock-%: $(CLOCK_VIEWS)
	@test -f $(CLOCK_ODB) || { echo "CLOCK FAIL no database $(CLOCK_ODB)"; exit 1; }
	@test -z "$(CLOCK_SPEF)" || test -f $(call clock_spef,$(word 1,$(subst -, ,$*))) \
	  || { echo "CLOCK FAIL no parasitics $(call clock_spef,$(word 1,$(subst -, ,$*)))"; exit 1; }
	@rm -f $(CLOCK_DIR)/$@.log
	CLOCK_CORNER=$(word 1,$(subst -, ,$*)) CLOCK_MODE=$(word 2,$(subst -, ,$*)) FLOW_PLATFORM=$(FLOW_PLATFORM) \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(call clock_spef,$(word 1,$(subst -, ,$*))) CLOCK_VIEWS=$(CLOCK_DIR)/views CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	  CLOCK_SLOW_LEAD_MIN=$(CLOCK_SLOW_LEAD_MIN) CLOCK_SLOW_LEAD_MAX=$(CLOCK_SLOW_LEAD_MAX) \
	  CLOCK_FAST_LEAD_MIN=$(CLOCK_FAST_LEAD_MIN) timeout 600 openroad -threads $(CHECKS_THREADS) -no_init -no_splash \
	  -exit -log $(CLOCK_DIR)/$@.log scripts/clock_check.tcl
	@grep -q "^CLOCK \(PASS\|FAIL\) $(subst -, ,$*)$$" $(CLOCK_DIR)/$@.log || { echo "CLOCK FAIL $* did not finish"; exit 1; }
	@test -z "$(CLOCK_SPEF)" || ! grep -q "^\[WARNING STA-[0-9]*\] $(call clock_spef,$(word 1,$(subst -, ,$*))) line" \
	  $(CLOCK_DIR)/$@.log || { echo "CLOCK FAIL nodes of $(CLOCK_SPEF) not found in $(CLOCK_ODB)"; exit 1; }

# CLOCK TREE REPORT
# Insertion delay by branch and stage, buffers by kind and place, tree nets over or round a RAM and
# clock net capacitance, in the functional mode, one session a corner, on any database from the tree
# stage on. An empty CLOCK_SPEF takes placement estimates, as in the clock check.
CLOCK_REPORT_DIR ?= $(CLOCK_DIR)/report
CLOCK_REPORTS := clock-report-slow clock-report-typ clock-report-fast

.PHONY: clock-report $(CLOCK_REPORTS)
.NOTPARALLEL: clock-report

clock-report: $(CLOCK_REPORTS)
	@grep -h "^register arrival\|^tree nets crossing\|^clock net capacitance\|^clock network power" \
	  $(foreach corner,slow typ fast,$(CLOCK_REPORT_DIR)/clock_tree_$(corner).log)

$(CLOCK_REPORTS): clock-report-%: $(CLOCK_VIEWS)
	@test -f $(CLOCK_ODB) || { echo "CLOCK REPORT FAIL no database $(CLOCK_ODB)"; exit 1; }
	@test -z "$(CLOCK_SPEF)" || test -f $(call clock_spef,$*) \
	  || { echo "CLOCK REPORT FAIL no parasitics $(call clock_spef,$*)"; exit 1; }
	@mkdir -p $(CLOCK_REPORT_DIR)
	@rm -f $(CLOCK_REPORT_DIR)/clock_tree_$*.txt $(CLOCK_REPORT_DIR)/clock_tree_$*.log
	CLOCK_CORNER=$* FLOW_PLATFORM=$(FLOW_PLATFORM) CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(call clock_spef,$*) \
	  CLOCK_VIEWS=$(CLOCK_DIR)/views CLOCK_REPORT=$(CLOCK_REPORT_DIR)/clock_tree_$*.txt timeout 900 \
	  openroad -threads $(CHECKS_THREADS) -no_init -no_splash -exit -log $(CLOCK_REPORT_DIR)/clock_tree_$*.log \
	  scripts/clock_tree_report.tcl
	@grep -q "^CLOCK REPORT $* written" $(CLOCK_REPORT_DIR)/clock_tree_$*.log \
	  || { echo "CLOCK REPORT FAIL $* did not finish"; exit 1; }
	@test -z "$(CLOCK_SPEF)" || ! grep -q "^\[WARNING STA-[0-9]*\] $(call clock_spef,$*) line" \
	  $(CLOCK_REPORT_DIR)/clock_tree_$*.log || { echo "CLOCK REPORT FAIL nodes of $(CLOCK_SPEF) not found in $(CLOCK_ODB)"; exit 1; }

# CELL AREAS
# Hold buffers against the standard cell area, and utilization as cells and RAMs over the core.
CELL_ODB ?= $(CHECKS_FLOW)/6_final.odb
CELL_HOLD_LOGS ?= $(CHECKS_FLOW)/logs/4_cts.log $(CHECKS_FLOW)/logs/5_grt.log
CELL_HOLD_LIMIT ?= 8

.PHONY: cell-check

cell-check:
	@test -f $(CELL_ODB) || { echo "CELL FAIL no database $(CELL_ODB)"; exit 1; }
	@for log in $(CELL_HOLD_LOGS); do test -f $$log || { echo "CELL FAIL no flow log $$log"; exit 1; }; done
	@mkdir -p $(CLOCK_DIR)
	CELL_ODB=$(CELL_ODB) CELL_HOLD_LOGS="$(CELL_HOLD_LOGS)" CELL_HOLD_LIMIT=$(CELL_HOLD_LIMIT) timeout 120 \
	  openroad -threads $(CHECKS_THREADS) -no_init -no_splash -exit -log $(CLOCK_DIR)/cells.log scripts/cell_check.tcl
	@grep -q "^CELL PASS" $(CLOCK_DIR)/cells.log

# IDLE POWER
# The workload run of the bench on the netlist gives the full-load and idle windows, and each window
# is run again with its activity kept as SAIF. Standard cell power is judged at the slow corner, where
# the specification states its targets, with the slow extraction, and at typical with the nominal one.
# The whole run (window run) is the window of the sign-off power figure. The simulator is compiled at
# -O1, which takes three minutes less than the default and runs as fast, and is built again only when
# its sources change.
POWER_NETLIST ?= $(CHECKS_FLOW)/6_final.v
POWER_SPEF ?= $(CHECKS_FLOW)/6_final.spef
POWER_LIMIT ?= 0.15
POWER_LOAD_WINDOW ?= busy
POWER_IDLE_WINDOW ?= idle
POWER_WINDOWS ?= load:$(POWER_LOAD_WINDOW) idle:$(POWER_IDLE_WINDOW) run:run
POWER_CORNERS ?= slow typ
POWER_DIR := $(CHECKS_BUILD)/power
# The simulator build of the final netlist took about ten minutes alone, and passed 30 minutes
# beside the two sign-off runs of a release (release 1.0.1 run), so it may take 90.
POWER_BUILD_TIMEOUT ?= 5400
POWER_SPEF_typ = $(POWER_SPEF)
POWER_SPEF_slow = $(POWER_SPEF:.spef=_slow.spef)
power_liberty = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib $(addprefix $(CHECKS_KIT)/sg13g2_sram/lib/,\
  RM_IHPSG13_1P_256x64_c2_bm_bist_$(1).lib RM_IHPSG13_1P_256x48_c2_bm_bist_$(1).lib)
POWER_LIBERTY_typ = $(call power_liberty,typ_1p20V_25C)
POWER_LIBERTY_slow = $(call power_liberty,slow_1p08V_125C)
POWER_SOURCES := scripts/power_workload.sv tb/imd_tb.sv $(POWER_DIR)/netlist.v $(POWER_DIR)/cells.v $(CHECKS_RAMS)

.PHONY: power-check

power-check:
	@test -f $(POWER_NETLIST) || { echo "POWER FAIL no netlist $(POWER_NETLIST)"; exit 1; }
	@for spef in $(foreach corner,$(POWER_CORNERS),$(POWER_SPEF_$(corner))); do \
	  test -f $$spef || { echo "POWER FAIL no parasitics $$spef"; exit 1; }; done
	@mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/*.saif $(POWER_DIR)/*.window $(POWER_DIR)/*.rpt $(POWER_DIR)/power*.txt
	$(foreach corner,$(POWER_CORNERS),python3 scripts/power_netlist.py $(POWER_NETLIST) $(POWER_DIR)/netlist.v \
	  $(POWER_SPEF_$(corner)) $(POWER_DIR)/parasitics_$(corner).spef &&) true
	timeout 60 yosys -q -l $(POWER_DIR)/cells.log \
	  -p "read_liberty -ignore_miss_func $(CHECKS_LIBERTY); write_verilog -noattr $(POWER_DIR)/cells.v"
	sha256sum $(POWER_SOURCES) > $(POWER_DIR)/sources.txt
	cmp -s $(POWER_DIR)/sources.txt $(POWER_DIR)/obj/sources.txt || { rm -rf $(POWER_DIR)/obj; \
	  timeout $(POWER_BUILD_TIMEOUT) verilator --binary --timing --trace-saif --trace-underscore -j $(CHECKS_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Wno-TIMESCALEMOD +define+FUNCTIONAL --top-module power_workload -Mdir $(POWER_DIR)/obj -o power_workload \
	  $(filter %.v %.sv,$(POWER_SOURCES)) > $(POWER_DIR)/build.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/build.log; echo "POWER FAIL simulator build"; exit 1; }; \
	  cp $(POWER_DIR)/sources.txt $(POWER_DIR)/obj/sources.txt; }
	timeout 300 $(POWER_DIR)/obj/power_workload +test=workload > $(POWER_DIR)/workload.log 2>&1 || true
	@grep '^FIGURE' $(POWER_DIR)/workload.log || true
	@grep -q "^BENCH PASS" $(POWER_DIR)/workload.log \
	  || { tail -5 $(POWER_DIR)/workload.log; echo "POWER FAIL workload run on the netlist"; exit 1; }
	@for window in $(POWER_WINDOWS); do \
	  name=$${window%%:*}; figure=$${window#*:}; \
	  if test "$$figure" = run; then \
	    start=0; end=$$(sed -n "s/^FIGURE $(POWER_IDLE_WINDOW)_end_ns //p" $(POWER_DIR)/workload.log); \
	  else \
	    start=$$(sed -n "s/^FIGURE $${figure}_start_ns //p" $(POWER_DIR)/workload.log); \
	    end=$$(sed -n "s/^FIGURE $${figure}_end_ns //p" $(POWER_DIR)/workload.log); \
	  fi; \
	  test -n "$$start" -a -n "$$end" || { echo "POWER FAIL no $$figure window in the workload run"; exit 1; }; \
	  echo "$$start $$end" > $(POWER_DIR)/$$name.window; \
	  echo "$$name window from $$figure, $$start to $$end ns"; \
	  timeout 900 $(POWER_DIR)/obj/power_workload +test=workload +window_start_ns=$$start +window_end_ns=$$end \
	    +activity=$(POWER_DIR)/$$name.saif > $(POWER_DIR)/$$name.log 2>&1; \
	  if grep -q "BENCH FAIL\|^ERROR\|%Error" $(POWER_DIR)/$$name.log || ! test -s $(POWER_DIR)/$$name.saif; then \
	    tail -5 $(POWER_DIR)/$$name.log; echo "POWER FAIL $$name window run"; exit 1; fi; \
	done
	@status=0; \
	$(foreach corner,$(POWER_CORNERS),POWER_OUT=$(POWER_DIR) POWER_LIMIT=$(POWER_LIMIT) POWER_CORNER=$(corner) \
	  POWER_WINDOWS="$(foreach window,$(POWER_WINDOWS),$(firstword $(subst :, ,$(window))))" \
	  POWER_LIBERTY="$(POWER_LIBERTY_$(corner))" POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF_$(corner)=$(POWER_SPEF_$(corner)) \
	  timeout 600 sta -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/power_windows.tcl \
	  > $(POWER_DIR)/power_$(corner).log 2>&1 || { status=1; tail -20 $(POWER_DIR)/power_$(corner).log; \
	  grep -q "^POWER FAIL" $(POWER_DIR)/power_$(corner).log || echo "POWER FAIL $(corner) power report"; }; \
	  test -f $(POWER_DIR)/power_$(corner).txt || status=1;) \
	cat $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/power_$(corner).txt) > $(POWER_DIR)/power.txt 2>/dev/null; \
	cat $(POWER_DIR)/power.txt; \
	exit $$status
