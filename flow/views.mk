VIEWS_BUILD ?= build/views
VIEWS_FLOW ?= $(or $(FLOW_BUILD),build/flow)
VIEWS_ODB ?= $(VIEWS_FLOW)/6_final.odb
VIEWS_SPEF ?= $(VIEWS_ODB:.odb=.spef)
VIEWS_PLATFORM ?= $(or $(FLOW_PLATFORM),/opt/orfs/flow/platforms/ihp-sg13g2)
VIEWS_THREADS ?= 1
VIEWS_OPENROAD := openroad -threads $(VIEWS_THREADS) -no_init -no_splash -exit
VIEWS_ENV := FLOW_PLATFORM=$(VIEWS_PLATFORM) FLOW_BUILD=$(VIEWS_FLOW) FLOW_THREADS=$(VIEWS_THREADS) \
  VIEWS_BUILD=$(VIEWS_BUILD) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) TMPDIR=/tmp
views_spef = $(if $(filter typ,$(1)),$(VIEWS_SPEF),$(VIEWS_SPEF:.spef=_$(1).spef))
VIEWS_SPEFS := $(foreach corner,slow typ fast,$(call views_spef,$(corner)))
VIEWS_INPUTS := $(VIEWS_ODB) $(VIEWS_SPEFS) flow/imd/setup.tcl flow/lib/stage.tcl

# STAMPS
# As in the flow, a view is written again when the hash of its inputs changes, not their dates. Every
# stamp but the model SDC's names the database and its three extractions as prerequisites, so that a
# view is never written ahead of the extraction that it reads.
define views_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(VIEWS_ENV)"; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

$(VIEWS_BUILD)/abstract.hash: $(VIEWS_INPUTS) FORCE
	$(call views_stamp,$(VIEWS_INPUTS) flow/imd/views.tcl)
$(VIEWS_BUILD)/parasitics.hash: $(VIEWS_INPUTS) FORCE
	$(call views_stamp,$(VIEWS_INPUTS))
$(VIEWS_BUILD)/model_sdc.hash: FORCE
	$(call views_stamp,constraints/imd_func.sdc)
$(VIEWS_BUILD)/liberty.hash: $(VIEWS_INPUTS) FORCE
	$(call views_stamp,$(VIEWS_INPUTS) flow/imd/views_liberty.tcl)
$(VIEWS_BUILD)/sdc.hash: $(VIEWS_INPUTS) FORCE
	$(call views_stamp,$(VIEWS_INPUTS) $(FLOW_SDC) flow/imd/views_sdc.tcl)

.PHONY: views views-clean

views: $(VIEWS_BUILD)/imd.gds $(VIEWS_BUILD)/imd.lef $(VIEWS_BUILD)/imd.v \
  $(foreach corner,slow typ fast,$(VIEWS_BUILD)/imd_$(corner).lib $(VIEWS_BUILD)/imd_$(corner).spef) \
  $(VIEWS_BUILD)/imd_func.sdc $(VIEWS_BUILD)/imd_shift.sdc

# LAYOUT
VIEWS_GDS ?= $(VIEWS_FLOW)/6_final.gds

$(VIEWS_BUILD)/imd.gds: $(VIEWS_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_BUILD)/imd.lef $(VIEWS_BUILD)/imd.v &: $(VIEWS_BUILD)/abstract.hash
	@mkdir -p $(VIEWS_BUILD)
	$(VIEWS_ENV) $(VIEWS_OPENROAD) -log $(VIEWS_BUILD)/views.log flow/imd/views.tcl

# PARASITICS
# The kit's rules give the typical extraction. The slow and fast files carry 12% more and 12% less
# wire capacitance, the rules' spread.
$(VIEWS_BUILD)/imd_%.spef: $(VIEWS_BUILD)/parasitics.hash
	@test -f "$(call views_spef,$*)" || { echo "views: no extracted parasitics $(call views_spef,$*)"; exit 1; }
	@mkdir -p $(dir $@)
	cp $(call views_spef,$*) $@

# TIMING MODELS
# The models are written without set_driving_cell, because write_timing_model counts the input
# driver into every arc of the block, the clock ports included.
$(VIEWS_BUILD)/imd_func_model.sdc: $(VIEWS_BUILD)/model_sdc.hash
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' constraints/imd_func.sdc > $@

# RAM typical views with the A_DOUT limit in pF, as the flow makes them for slow and fast
VIEWS_MACROS ?= $(or $(FLOW_MACROS),RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist)

$(VIEWS_BUILD)/ram/%.lib: $(VIEWS_PLATFORM)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

$(VIEWS_BUILD)/imd_typ.lib: $(foreach macro,$(VIEWS_MACROS),$(VIEWS_BUILD)/ram/$(macro)_typ_1p20V_25C.lib)

$(VIEWS_BUILD)/imd_%.lib: $(VIEWS_BUILD)/liberty.hash $(VIEWS_BUILD)/imd_func_model.sdc
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SPEF=$(call views_spef,$*) VIEWS_SDC=$(VIEWS_BUILD)/imd_func_model.sdc \
	  $(VIEWS_OPENROAD) -log $(VIEWS_BUILD)/liberty_$*.log flow/imd/views_liberty.tcl

# CONSTRAINTS
$(VIEWS_BUILD)/imd_%.sdc: $(VIEWS_BUILD)/sdc.hash
	@mkdir -p $(dir $@)
	$(VIEWS_ENV) VIEWS_MODE=$* $(VIEWS_OPENROAD) -log $(VIEWS_BUILD)/sdc_$*.log flow/imd/views_sdc.tcl

views-clean:
	rm -rf $(VIEWS_BUILD)
