ECO_ODB ?= $(FLOW_BUILD)/6_final.odb
ECO_BUILD ?= build/eco
ECO_THREADS ?= $(FLOW_THREADS)
ECO_SCRIPT ?= $(ECO_BUILD)/eco.tcl
ECO_REVISION ?= 1
ECO_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2
ECO_LIBERTY ?= $(ECO_KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_KIT_RULES ?= $(ECO_KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_RULES := $(ECO_BUILD)/rcx/IHP_rcx_patterns.rules
ECO_BANNED := $(ECO_BUILD)/banned_cells.txt
ECO_FLOW := $(patsubst %/,%,$(dir $(ECO_ODB)))
ECO_ENV := $(FLOW_ENV) FLOW_THREADS=$(ECO_THREADS) ECO_ODB=$(ECO_ODB) ECO_BUILD=$(ECO_BUILD) ECO_RULES=$(ECO_RULES) \
  ECO_BANNED=$(ECO_BANNED) ECO_REVISION=$(ECO_REVISION)
# The first round starts from the frozen database and its extraction on the revised rules; the second
# starts from the first round's database and its own extraction.
ECO_ROUND1_ENV := $(ECO_ENV) ECO_NAME=7_eco_1 ECO_START=frozen
ECO_ROUND2_ENV := $(ECO_ENV) ECO_ODB=$(ECO_BUILD)/7_eco_1.odb ECO_NAME=7_eco ECO_START=7_eco_1

# STAMPS
# As in the flow, a step is redone when the hash of its inputs or settings changes, not their dates,
# so that a fresh checkout beside a kept build folder redoes nothing that is unchanged.
define eco_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

$(ECO_BUILD)/eco_script.hash: FORCE
	$(call eco_stamp,flow/imd/eco.tcl eco/revision.patch)
$(ECO_BUILD)/banned.hash: FORCE
	$(call eco_stamp,$(ECO_LIBERTY) eco/banned_cells.tcl)
$(ECO_BUILD)/frozen_timing.hash: $(ECO_ODB) $(ECO_RULES) $(FLOW_VIEWS) FORCE
	$(call eco_stamp,$(ECO_ODB) $(ECO_RULES) $(FLOW_VIEWS) $(FLOW_SDC) $(FLOW_LIB) eco/timing.tcl,$(ECO_ENV))
$(ECO_BUILD)/7_eco_1.hash: $(ECO_BUILD)/frozen_slow.spef $(ECO_BANNED) $(ECO_SCRIPT) FORCE
	$(call eco_stamp,$(ECO_BUILD)/frozen_slow.spef $(ECO_BANNED) $(FLOW_VIEWS) $(FLOW_SDC) $(FLOW_LIB) $(ECO_SCRIPT),$(ECO_ROUND1_ENV))
$(ECO_BUILD)/7_eco_1_timing.hash: $(ECO_BUILD)/7_eco_1.odb $(ECO_RULES) FORCE
	$(call eco_stamp,$(ECO_BUILD)/7_eco_1.odb $(ECO_RULES) eco/timing.tcl,$(ECO_ENV))
$(ECO_BUILD)/7_eco.hash: $(ECO_BUILD)/7_eco_1_slow.spef $(ECO_BANNED) $(ECO_SCRIPT) FORCE
	$(call eco_stamp,$(ECO_BUILD)/7_eco_1_slow.spef $(ECO_BUILD)/7_eco_1_fast.spef $(ECO_BANNED) $(FLOW_VIEWS) $(FLOW_SDC) $(FLOW_LIB) $(ECO_SCRIPT),$(ECO_ROUND2_ENV))
$(ECO_BUILD)/7_eco_timing.hash: $(ECO_BUILD)/7_eco.odb $(ECO_RULES) FORCE
	$(call eco_stamp,$(ECO_BUILD)/7_eco.odb $(ECO_RULES) eco/timing.tcl,$(ECO_ENV))

.PHONY: eco eco-audit eco-signoff eco-final eco-final-run eco-signoff-run eco-checks eco-views eco-revision \
  eco-check-clock eco-check-power eco-check-scan eco-check-cell

eco: $(ECO_BUILD)/7_eco.gds $(ECO_BUILD)/reports/7_eco_slack.txt
eco-revision: $(ECO_BANNED) $(ECO_RULES)

# ECO ROUND
# The closing round of the frozen flow with the revision's changes, as a patch that make applies to a
# copy, so that flow/imd/eco.tcl stays as the frozen database was built with it.
$(ECO_BUILD)/eco.tcl: $(ECO_BUILD)/eco_script.hash
	@mkdir -p $(dir $@)
	cp flow/imd/eco.tcl $@.part
	patch --no-backup-if-mismatch -s $@.part eco/revision.patch
	mv $@.part $@

# REVISED LIBRARY
# Banned cells and their allowed equivalents, derived from the installed kit's Liberty.
$(ECO_BANNED): $(ECO_BUILD)/banned.hash
	@mkdir -p $(dir $@)
	tclsh eco/banned_cells.tcl $(ECO_LIBERTY) > $@.part
	mv $@.part $@
	@cat $@

# REVISED EXTRACTION
# The kit's rules with 10% more capacitance on Metal1 to Metal5, coupling and fringe alike. The
# resistance tables (RESOVER) hold distances in their second column and are left alone. The copy keeps
# the kit's file name because sign-off applies its slow and fast RC spread only to rules of that name.
$(ECO_RULES): $(ECO_KIT_RULES)
	@mkdir -p $(dir $@)
	awk '/^Metal [0-9]+ / { layer = $$2; table = $$3 } \
	  NF == 4 && $$1 ~ /^[0-9.e+-]+$$/ && layer <= 5 && table != "RESOVER" { $$2 *= 1.1; $$3 *= 1.1 } \
	  { print }' CONVFMT=%.6g OFMT=%.6g $< > $@

# FROZEN TIMING
# Extraction of the frozen database on the revised rules, in a session of its own, because extraction
# drops the router's patches from the wires it reads.
$(ECO_BUILD)/frozen_slow.spef: $(ECO_BUILD)/frozen_timing.hash
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) TIMING_ODB=$(ECO_ODB) TIMING_NAME=frozen openroad -threads $(ECO_THREADS) -no_init -no_splash -exit \
	  -log $(ECO_BUILD)/logs/frozen_timing.log eco/timing.tcl
	@if grep -E '$(FLOW_UNMATCHED)' $(ECO_BUILD)/logs/frozen_timing.log; then rm -f $@; exit 1; fi

# ECO
# Two rounds of the same script. The first swaps the banned cells and repairs on the frozen design's
# extraction; the nets that its swaps and buffers touch are drawn again, so it judges them on wires
# that the reroute replaces, and on route-11 a path that it saw at +0.173 ns came out at +0.014 ns
# (eco-09). The second round, with nothing left to swap, repairs again on the first round's own
# extraction and reroutes only what it touches (eco-10: 3 cells sized, 43 hold buffers, +0.135 ns).
define eco_round
	@mkdir -p $(ECO_BUILD)/logs
	$(1) openroad -threads $(ECO_THREADS) -no_init -no_splash -exit -log $(ECO_BUILD)/logs/$(2).log $(ECO_SCRIPT)
	@if grep -E '$(FLOW_UNMATCHED)' $(ECO_BUILD)/logs/$(2).log; then rm -f $@; exit 1; fi
	@test -f $@ || { echo "eco: $@ was not written"; exit 1; }
endef

$(ECO_BUILD)/7_eco_1.odb: $(ECO_BUILD)/7_eco_1.hash
	$(call eco_round,$(ECO_ROUND1_ENV),7_eco_1)

$(addprefix $(ECO_BUILD)/7_eco_1,_slow.spef _fast.spef) &: $(ECO_BUILD)/7_eco_1_timing.hash
	$(ECO_ENV) TIMING_ODB=$(ECO_BUILD)/7_eco_1.odb TIMING_NAME=7_eco_1 openroad -threads $(ECO_THREADS) -no_init \
	  -no_splash -exit -log $(ECO_BUILD)/logs/7_eco_1_timing.log eco/timing.tcl
	@if grep -E '$(FLOW_UNMATCHED)' $(ECO_BUILD)/logs/7_eco_1_timing.log; then rm -f $@; exit 1; fi

$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/7_eco.hash
	$(call eco_round,$(ECO_ROUND2_ENV),7_eco)

# The ECO script writes these beside the database. The recipe makes make read their new dates, so that
# the GDS is streamed again after the round (without it eco-04 kept eco-03's GDS).
$(ECO_BUILD)/7_eco.def $(ECO_BUILD)/7_eco.v: $(ECO_BUILD)/7_eco.odb
	@test $@ -nt $(ECO_BUILD)/7_eco.gds -o ! -f $(ECO_BUILD)/7_eco.gds || { echo "eco: $@ is older than the GDS"; exit 1; }

# Extraction of the ECO database on the revised rules: nominal, slow and fast SPEF and the slack summary.
$(ECO_BUILD)/reports/7_eco_slack.txt $(addprefix $(ECO_BUILD)/7_eco,.spef _slow.spef _fast.spef) &: \
  $(ECO_BUILD)/7_eco_timing.hash
	$(ECO_ENV) TIMING_ODB=$(ECO_BUILD)/7_eco.odb TIMING_NAME=7_eco openroad -threads $(ECO_THREADS) -no_init \
	  -no_splash -exit -log $(ECO_BUILD)/logs/7_eco_timing.log eco/timing.tcl
	@if grep -E '$(FLOW_UNMATCHED)' $(ECO_BUILD)/logs/7_eco_timing.log; then rm -f $@; exit 1; fi

# GDS
$(ECO_BUILD)/klayout.lyt: $(FLOW_PLATFORM)/sg13g2.lyt
	@mkdir -p $(dir $@)
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(FLOW_LEFS)) --reference-dir $(abspath $(ECO_BUILD)) \
	  --map-files $(FLOW_PLATFORM)/sg13g2.map

$(ECO_BUILD)/%.gds: $(ECO_BUILD)/%.def $(ECO_BUILD)/klayout.lyt $(FLOW_GDS_INPUTS)
	@mkdir -p $(ECO_BUILD)/logs
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(FLOW_TOP) -rd in_def=$< \
	  -rd in_files="$(FLOW_GDS_INPUTS)" -rd seal_file="" -rd out_file=$(ECO_BUILD)/$*.part.gds \
	  -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map=$(FLOW_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/$*_gds.log 2>&1
	@if grep -E '^\[ERROR\]' $(ECO_BUILD)/logs/$*_gds.log; then rm -f $(ECO_BUILD)/$*.part.gds; exit 1; fi
	mv $(ECO_BUILD)/$*.part.gds $@

# AUDIT
# Banned instances left in the ECO database, by the installed Liberty, and the share of frozen
# instances still in place.
AUDIT_FROZEN ?= $(ECO_ODB)
AUDIT_ECO ?= $(ECO_BUILD)/7_eco.odb
AUDIT_LIBERTY ?= $(ECO_LIBERTY)

eco-audit:
	@mkdir -p $(ECO_BUILD)/logs
	@rm -f $(ECO_BUILD)/logs/audit.log
	AUDIT_FROZEN=$(AUDIT_FROZEN) AUDIT_ECO=$(AUDIT_ECO) AUDIT_LIBERTY=$(AUDIT_LIBERTY) timeout 300 \
	  openroad -threads 1 -no_init -no_splash -exit -log $(ECO_BUILD)/logs/audit.log scripts/eco_audit.tcl
	@grep -q "^AUDIT PASS" $(ECO_BUILD)/logs/audit.log

# OWN CHECKS
# The checks of flow/checks.mk on the ECO database, its netlist and its extraction on the revised
# rules, each in a folder of the ECO build. Hold buffers count those of the frozen flow and the ECO.
ECO_CHECKS := CHECKS_BUILD=$(ECO_BUILD)/checks CLOCK_DIR=$(ECO_BUILD)/checks/clock

# Two parts at a time, with the longest first, so that the checks end about with the sign-off run
# beside them.
eco-checks:
	$(SUBMAKE) -k -j 2 --no-print-directory eco-check-clock eco-check-power eco-check-scan eco-check-cell

eco-check-clock:
	$(MAKE) clock-check $(ECO_CHECKS) CLOCK_ODB=$(ECO_BUILD)/7_eco.odb CLOCK_SPEF=$(ECO_BUILD)/7_eco.spef

eco-check-power:
	$(MAKE) power-check $(ECO_CHECKS) POWER_NETLIST=$(ECO_BUILD)/7_eco.v POWER_SPEF=$(ECO_BUILD)/7_eco.spef

eco-check-scan:
	$(MAKE) -k checks $(ECO_CHECKS) SCAN_ODB=$(ECO_BUILD)/7_eco.odb RESET_NETLIST=$(ECO_BUILD)/7_eco.v

eco-check-cell:
	$(MAKE) cell-check $(ECO_CHECKS) CELL_ODB=$(ECO_BUILD)/7_eco.odb \
	  CELL_HOLD_LOGS="$(addprefix $(ECO_FLOW)/logs/,4_cts.log 5_grt.log 5_close.log) $(addprefix $(ECO_BUILD)/logs/,7_eco_1.log 7_eco.log)"

# VIEWS
# The views' make reads the ECO database and its three extractions, so the ECO is finished first and
# that make only finds them up to date.
eco-views: eco
	$(MAKE) views VIEWS_BUILD=$(ECO_BUILD)/views VIEWS_FLOW=$(ECO_FLOW) VIEWS_ODB=$(ECO_BUILD)/7_eco.odb \
	  VIEWS_GDS=$(ECO_BUILD)/7_eco.gds

# SIGN-OFF
eco-signoff: eco eco-audit
	signoff run signoff/imd_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/imd_eco

# The audit and the sign-off run on the ECO, beside its own checks; each runs whatever the others give.
# eco-final-run builds nothing, so that make signoff can run it beside the frozen half.
eco-final: eco-views
	$(SUBMAKE) -k -j 3 --no-print-directory eco-final-run

eco-final-run: eco-audit eco-signoff-run eco-checks

eco-signoff-run:
	signoff run signoff/imd_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/imd_eco
