.PHONY: unit-rate
unit: unit-rate

RATE_BUILD := build/rate
RATE_SEEDS ?= 1 2 3
RATE_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style
RATE_LATENCY := $(shell sed -n 's/.*int RATE_LATENCY = \([0-9]*\);.*/\1/p' rtl/imd_pkg.sv)
RATE_COST_LATENCY := $(shell sed -n 's/.*int COST_LATENCY = \([0-9]*\);.*/\1/p' rtl/imd_pkg.sv)

$(RATE_BUILD)/rate_tb: rtl/imd_pkg.sv rtl/imd_rate.sv tests/unit/rate_tb.sv
	mkdir -p $(RATE_BUILD)
	verilator $(RATE_FLAGS) --top-module rate_tb -Mdir $(RATE_BUILD)/obj_rate -o ../rate_tb $^

$(RATE_BUILD)/rate_cost_tb: rtl/imd_pkg.sv rtl/imd_cost.sv tests/unit/rate_cost_tb.sv
	mkdir -p $(RATE_BUILD)
	verilator $(RATE_FLAGS) --top-module rate_cost_tb -Mdir $(RATE_BUILD)/obj_cost -o ../rate_cost_tb $^

unit-rate: $(RATE_BUILD)/rate_tb $(RATE_BUILD)/rate_cost_tb
	set -e; for seed in $(RATE_SEEDS); do \
		python3 tests/unit/rate_vectors.py --prefix $(RATE_BUILD)/seed$$seed --seed $$seed \
			--rate-latency $(RATE_LATENCY) --cost-latency $(RATE_COST_LATENCY); \
		$(RATE_BUILD)/rate_tb +prefix=$(RATE_BUILD)/seed$${seed}_rate | tee $(RATE_BUILD)/seed$${seed}_rate.log; \
		grep -q '^RATE PASS' $(RATE_BUILD)/seed$${seed}_rate.log; \
		$(RATE_BUILD)/rate_cost_tb +prefix=$(RATE_BUILD)/seed$${seed}_cost | tee $(RATE_BUILD)/seed$${seed}_cost.log; \
		grep -q '^COST PASS' $(RATE_BUILD)/seed$${seed}_cost.log; \
	done

# ESTIMATE
# Cell count and placed timing of each unit alone, with the block's synthesis script.
.PHONY: rate-estimate
RATE_UNITS := imd_rate imd_cost

rate-estimate:
	set -e; for top in $(RATE_UNITS); do \
		mkdir -p $(RATE_BUILD)/$$top; \
		TMPDIR=/tmp FLOW_TOP=$$top FLOW_RESULTS=$(RATE_BUILD)/$$top FLOW_REPORTS=$(RATE_BUILD)/$$top \
			FLOW_PLATFORM=$(FLOW_HOME)/platforms/ihp-sg13g2 FLOW_MACROS= FLOW_PERIOD_PS=7407 \
			FLOW_RTL="rtl/imd_pkg.sv rtl/$$top.sv" yosys -q -c flow/synth.tcl > $(RATE_BUILD)/$$top/synth.log; \
		RATE_TOP=$$top RATE_NETLIST=$(RATE_BUILD)/$$top/1_synth.v RATE_SDC=tests/unit/rate_unit.sdc \
			openroad -no_init -threads 4 -exit tests/unit/rate_place.tcl > $(RATE_BUILD)/$$top/place.log; \
		grep -h 'cells$$' $(RATE_BUILD)/$$top/synth_stat.txt; \
		grep -E '^worst slack|^tns' $(RATE_BUILD)/$$top/place.log; \
	done
