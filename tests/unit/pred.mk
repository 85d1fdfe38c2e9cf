# Unit tests of the neighbour store and the predictor
.PHONY: unit-pred unit-pred-synth
unit: unit-pred

PRED_BUILD := build/pred
PRED_RTL := rtl/imd_pkg.sv rtl/imd_neighbour.sv rtl/imd_predict.sv
PRED_BENCH := tests/unit/pred_ram_model.sv tests/unit/pred_tb.sv

# Runs as name:options. The loop run puts each luma decision 2 cycles inside its bound, the stall run makes the
# winner writes meet the next block's edge reads.
PRED_RUNS := basic:--seed=1 \
	parity:--parity=1,--seed=2 \
	gaps:--gaps,--seed=3 \
	early:--best-delay=1,--seed=4 \
	loop:--recon-delay=30,--best-delay=8,--seed=5 \
	stall:--recon-delay=19,--seed=6 \
	column:--width=1,--height=6,--pairs=6,--seed=7 \
	wide:--width=120,--height=2,--pairs=124,--seed=8

$(PRED_BUILD)/pred_tb: $(PRED_RTL) $(PRED_BENCH)
	mkdir -p $(PRED_BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module pred_tb \
		-Mdir $(PRED_BUILD)/obj -o ../pred_tb $(PRED_RTL) $(PRED_BENCH)

unit-pred: $(PRED_BUILD)/pred_tb
	set -e; for run in $(PRED_RUNS); do \
		name=$${run%%:*}; options=$$(echo $${run#*:} | tr ',' ' '); \
		python3 tests/unit/pred_vectors.py --output $(PRED_BUILD)/$$name.vec $$options; \
		$(PRED_BUILD)/pred_tb +vectors=$(PRED_BUILD)/$$name.vec > $(PRED_BUILD)/$$name.log; \
		echo "$$name: $$(head -n 1 $(PRED_BUILD)/$$name.log)"; \
		grep -q '^PRED PASS' $(PRED_BUILD)/$$name.log; \
	done

# Both units through the flow's synthesis script, for their cell counts
unit-pred-synth:
	set -e; for unit in imd_neighbour imd_predict; do \
		mkdir -p $(PRED_BUILD)/synth/$$unit; \
		TMPDIR=/tmp FLOW_TOP=$$unit FLOW_RESULTS=$(PRED_BUILD)/synth/$$unit \
		FLOW_REPORTS=$(PRED_BUILD)/synth/$$unit FLOW_PLATFORM=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		FLOW_MACROS= FLOW_RTL="rtl/imd_pkg.sv rtl/$$unit.sv" FLOW_PERIOD_PS=7407 \
		yosys -q -l $(PRED_BUILD)/synth/$$unit/yosys.log -c flow/synth.tcl > /dev/null; \
		echo "$$unit $$(grep -E ' cells$$' $(PRED_BUILD)/synth/$$unit/synth_stat.txt)"; \
	done
