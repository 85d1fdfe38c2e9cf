# Physical flow of the imd level: yosys, then openroad stage by stage from build/flow.
# A stage is redone when the hash of its inputs changes, not their dates.

FLOW_TOP ?= imd
FLOW_BUILD ?= build/flow
# Every run on record used eight threads, and the placer is not known to give the same result on
# another count, so the default is eight and CI places as the flow does.
FLOW_THREADS ?= 8
FLOW_PLATFORM ?= /opt/orfs/flow/platforms/ihp-sg13g2
FLOW_HOME ?= /opt/orfs/flow
FLOW_MACROS ?= RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
FLOW_PERIOD_PS ?= 7407
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/imd_func.sdc constraints/imd_shift.sdc
FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/imd/setup.tcl
FLOW_VIEWS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(foreach macro,$(FLOW_MACROS),$(FLOW_BUILD)/views/$(macro)_$(corner).lib))
FLOW_OPENROAD := openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_ENV := FLOW_TOP=$(FLOW_TOP) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
  FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_HOME=$(FLOW_HOME) FLOW_MACROS="$(FLOW_MACROS)" \
  FLOW_PERIOD_PS=$(FLOW_PERIOD_PS) FLOW_RTL="$(FLOW_RTL)" FLOW_RESULTS=$(FLOW_BUILD) \
  FLOW_REPORTS=$(FLOW_BUILD)/reports TMPDIR=/tmp

# Messages that mean a constraint named nothing, or an endpoint the constraints leave open.
FLOW_UNMATCHED := STA-03(49|5[0-9]|6[0-9]|70)|STA-0473

.PHONY: flow flow-synth flow-floorplan flow-pdn flow-place flow-cts flow-grt flow-route flow-final flow-gds flow-ci \
  flow-picture flow-clock-picture flow-clean FORCE

flow: flow-gds
flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_floorplan.odb
flow-pdn: $(FLOW_BUILD)/2_pdn.odb
flow-place: $(FLOW_BUILD)/3_place.odb
flow-cts: $(FLOW_BUILD)/4_cts.odb
flow-grt: $(FLOW_BUILD)/5_grt.odb
flow-route: $(FLOW_BUILD)/5_route.odb
flow-final: $(FLOW_BUILD)/6_final.odb
flow-gds: $(FLOW_BUILD)/6_final.gds

# STAMPS
# Each stamp holds the hashes of a stage's inputs and settings, and is rewritten only when they change.
# It is first written under a name of its shell's own, so that two makes that reach the same stamp side
# by side (make signoff runs the frozen sign-off beside the ECO) never write into one file.
define flow_stamp
	@mkdir -p $(FLOW_BUILD) $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(FLOW_ENV)"; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

$(FLOW_BUILD)/1_synth.hash: FORCE
	$(call flow_stamp,$(FLOW_RTL) flow/synth.tcl)

$(FLOW_BUILD)/2_floorplan.hash: $(FLOW_BUILD)/1_synth.v $(FLOW_VIEWS) FORCE
	$(call flow_stamp,$(FLOW_BUILD)/1_synth.v $(FLOW_VIEWS) $(FLOW_SDC) $(FLOW_LIB) flow/imd/floorplan.tcl)

$(FLOW_BUILD)/2_pdn.hash: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call flow_stamp,$(FLOW_BUILD)/2_floorplan.odb $(FLOW_LIB) flow/imd/pdn.tcl)

$(FLOW_BUILD)/3_place.hash: $(FLOW_BUILD)/2_pdn.odb FORCE
	$(call flow_stamp,$(FLOW_BUILD)/2_pdn.odb $(FLOW_VIEWS) $(FLOW_SDC) $(FLOW_LIB) flow/imd/place.tcl)

$(FLOW_BUILD)/4_cts.hash: $(FLOW_BUILD)/3_place.odb FORCE
	$(call flow_stamp,$(FLOW_BUILD)/3_place.odb $(FLOW_VIEWS) $(FLOW_SDC) $(FLOW_LIB) flow/imd/clock.tcl)

$(FLOW_BUILD)/5_grt.hash: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call flow_stamp,$(FLOW_BUILD)/4_cts.odb $(FLOW_SDC) $(FLOW_LIB) flow/imd/global_route.tcl)

$(FLOW_BUILD)/5_route.hash: $(FLOW_BUILD)/5_grt.odb FORCE
	$(call flow_stamp,$(FLOW_BUILD)/5_grt.odb $(FLOW_LIB) flow/imd/route.tcl)

$(FLOW_BUILD)/5_close.hash: $(FLOW_BUILD)/5_route.odb FORCE
	$(call flow_stamp,$(FLOW_BUILD)/5_route.odb $(FLOW_SDC) $(FLOW_LIB) eco/timing.tcl flow/imd/eco.tcl)

$(FLOW_BUILD)/6_final.hash: $(FLOW_BUILD)/5_close.odb FORCE
	$(call flow_stamp,$(FLOW_BUILD)/5_close.odb $(FLOW_SDC) $(FLOW_LIB) flow/imd/final.tcl)

$(FLOW_BUILD)/6_gds.hash: $(FLOW_BUILD)/6_final.def FORCE
	$(call flow_stamp,$(FLOW_BUILD)/6_final.def $(FLOW_GDS_INPUTS))

# VIEWS
# RAM Liberty with the A_DOUT capacitance limit in the library's own unit (see flow/imd/setup.tcl).
$(FLOW_BUILD)/views/%.lib: $(FLOW_PLATFORM)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

# STAGES
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.hash
	$(FLOW_ENV) yosys -q -l $(FLOW_LOGS)/1_synth.log -c flow/synth.tcl

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.hash
	$(FLOW_ENV) $(FLOW_OPENROAD) -log $(FLOW_LOGS)/2_floorplan.log flow/imd/floorplan.tcl
	@if grep -E '$(FLOW_UNMATCHED)' $(FLOW_LOGS)/2_floorplan.log; then rm -f $@; exit 1; fi

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_pdn.hash
	$(FLOW_ENV) $(FLOW_OPENROAD) -log $(FLOW_LOGS)/2_pdn.log flow/imd/pdn.tcl

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.hash
	$(FLOW_ENV) $(FLOW_OPENROAD) -log $(FLOW_LOGS)/3_place.log flow/imd/place.tcl
	@if grep -E '$(FLOW_UNMATCHED)' $(FLOW_LOGS)/3_place.log; then rm -f $@; exit 1; fi

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.hash
	$(FLOW_ENV) $(FLOW_OPENROAD) -log $(FLOW_LOGS)/4_cts.log flow/imd/clock.tcl
	@if grep -E '$(FLOW_UNMATCHED)' $(FLOW_LOGS)/4_cts.log; then rm -f $@; exit 1; fi

$(FLOW_BUILD)/5_grt.odb: $(FLOW_BUILD)/5_grt.hash
	$(FLOW_ENV) $(FLOW_OPENROAD) -log $(FLOW_LOGS)/5_grt.log flow/imd/global_route.tcl
	@if grep -E '$(FLOW_UNMATCHED)' $(FLOW_LOGS)/5_grt.log; then rm -f $@; exit 1; fi

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.hash
	$(FLOW_ENV) $(FLOW_OPENROAD) -log $(FLOW_LOGS)/5_route.log flow/imd/route.tcl

# CLOSING ROUND
# The kit-update ECO's round without its revision (flow/imd/eco.tcl, ECO_REVISION 0) closes the routed
# block: setup by sizing and hold by buffers on the extraction of the routed database, made in a
# session of its own, then the touched nets routed again with their antennas repaired.
FLOW_CLOSE_ENV := $(FLOW_ENV) ECO_ODB=$(FLOW_BUILD)/5_route.odb ECO_BUILD=$(FLOW_BUILD) \
  ECO_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules ECO_REVISION=0 ECO_NAME=5_close ECO_START=5_route

$(FLOW_BUILD)/5_close.odb: $(FLOW_BUILD)/5_close.hash
	$(FLOW_CLOSE_ENV) TIMING_ODB=$(FLOW_BUILD)/5_route.odb TIMING_NAME=5_route \
	  $(FLOW_OPENROAD) -log $(FLOW_LOGS)/5_route_timing.log eco/timing.tcl
	@if grep -E '$(FLOW_UNMATCHED)' $(FLOW_LOGS)/5_route_timing.log; then exit 1; fi
	$(FLOW_CLOSE_ENV) $(FLOW_OPENROAD) -log $(FLOW_LOGS)/5_close.log flow/imd/eco.tcl
	@if grep -E '$(FLOW_UNMATCHED)' $(FLOW_LOGS)/5_close.log; then rm -f $@; exit 1; fi
	@test -f $@ || { echo "flow: $@ was not written"; exit 1; }

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.hash
	$(FLOW_ENV) $(FLOW_OPENROAD) -log $(FLOW_LOGS)/6_final.log flow/imd/final.tcl
	@if grep -E '$(FLOW_UNMATCHED)' $(FLOW_LOGS)/6_final.log; then rm -f $@; exit 1; fi

# The final stage writes the netlist, the DEF and one extraction a corner beside the database.
FLOW_FINAL_FILES := $(addprefix $(FLOW_BUILD)/6_final,.v .def .spef _slow.spef _fast.spef)

$(FLOW_FINAL_FILES): $(FLOW_BUILD)/6_final.odb
	@test -f $@ || { echo "flow: $@ was not written"; exit 1; }

# GDS
# Cell and RAM layouts merged under the routed DEF by the platform's KLayout technology, with the
# LEF paths written in full so that the DEF's vias are found from any folder.
FLOW_GDS_INPUTS := $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/gds/$(macro).gds)
FLOW_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef)

$(FLOW_BUILD)/klayout.lyt: $(FLOW_PLATFORM)/sg13g2.lyt
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(FLOW_LEFS)) --reference-dir $(abspath $(FLOW_BUILD)) \
	  --map-files $(FLOW_PLATFORM)/sg13g2.map

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_gds.hash $(FLOW_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(FLOW_TOP) -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(FLOW_GDS_INPUTS)" -rd seal_file="" -rd out_file=$(FLOW_BUILD)/6_final.part.gds \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map=$(FLOW_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/6_gds.log 2>&1
	@if grep -E '^\[ERROR\]' $(FLOW_LOGS)/6_gds.log; then rm -f $(FLOW_BUILD)/6_final.part.gds; exit 1; fi
	mv $(FLOW_BUILD)/6_final.part.gds $@

# CI
# Through placement, then the open endpoints, the project's floorplan and scan check on the floorplan
# and on the placement, and the early sign-off run. Each check is a target of its own, so that under
# make -j the floorplan check runs beside placement and the three placed checks run side by side.
FLOW_CI_JOBS ?= 6
FLOW_CI_CHECKS := flow-ci-endpoints flow-ci-floorplan flow-ci-placement flow-ci-early
.PHONY: $(FLOW_CI_CHECKS)

flow-ci: $(FLOW_CI_CHECKS)

flow-ci-endpoints: $(FLOW_BUILD)/3_place.odb
	@if grep -q "unconstrained endpoints" $(FLOW_BUILD)/reports/3_place_check_setup.txt; then \
	  grep -A5 "unconstrained endpoints" $(FLOW_BUILD)/reports/3_place_check_setup.txt; exit 1; fi

flow-ci-floorplan: $(FLOW_BUILD)/2_floorplan.odb
	$(FLOW_ENV) CHECK_ODB=$< $(FLOW_OPENROAD) -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

flow-ci-placement: $(FLOW_BUILD)/3_place.odb
	$(FLOW_ENV) CHECK_ODB=$< $(FLOW_OPENROAD) -log $(FLOW_LOGS)/check_place.log scripts/check_floorplan.tcl

flow-ci-early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/imd.toml --early $< -j $(FLOW_CI_JOBS) --out build/signoff/imd.early

# Layout picture of the routed block for runs/, without fill and diodes.
flow-picture: $(FLOW_BUILD)/6_final.odb
	$(FLOW_ENV) CHECK_ODB=$< PICTURE_DUMP=$(FLOW_BUILD)/picture.txt $(FLOW_OPENROAD) scripts/layout_dump.tcl
	$(FLOW_PYTHON) scripts/layout_picture.py $(FLOW_BUILD)/picture.txt runs/imd_routed.png

# Clock tree picture over the floorplan. The database is drawn as it stands and is not rebuilt, so
# that any stage or kept run can be drawn. The title should name the run.
CLOCK_PICTURE_ODB ?= $(FLOW_BUILD)/6_final.odb
CLOCK_PICTURE_PNG ?= runs/imd_clock_tree.png
CLOCK_PICTURE_DUMP ?= $(FLOW_BUILD)/clock_picture.txt
CLOCK_PICTURE_TITLE ?= Clock tree, $(CLOCK_PICTURE_ODB)

flow-clock-picture:
	@test -f $(CLOCK_PICTURE_ODB) || { echo "flow-clock-picture: no database $(CLOCK_PICTURE_ODB)"; exit 1; }
	@mkdir -p $(dir $(CLOCK_PICTURE_DUMP)) $(dir $(CLOCK_PICTURE_PNG))
	TMPDIR=/tmp CHECK_ODB=$(CLOCK_PICTURE_ODB) PICTURE_DUMP=$(CLOCK_PICTURE_DUMP) $(FLOW_OPENROAD) scripts/clock_dump.tcl
	$(FLOW_PYTHON) scripts/clock_picture.py $(CLOCK_PICTURE_DUMP) $(CLOCK_PICTURE_PNG) "$(CLOCK_PICTURE_TITLE)"

flow-clean:
	rm -rf $(FLOW_BUILD)/*.hash $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/views
