# Unit tests of the neighbour store and the predictor
.PHONY: unit-pred unit-pred-synth
unit: unit-pred

PRED_BUILD := build/pred
PRED_RTL := rtl/imd_pkg.sv rtl/imd_neighbour.sv rtl/imd_predict.sv
PRED_BENCH := tests/unit/pred_ram_model.sv tests/unit/pred_tb.sv

# Runs as name:options. The loop run puts every decision at the latest cycle that the timing rules allow, and the
# stall run makes the winner writes meet the next block's edge reads. The reset run starts a new band after a core
# reset in mid-traffic, on the RAM contents that the first band left.
PRED_RUNS := basic:--seed=1 \
	parity:--parity=1,--seed=2 \
	gaps:--gaps,--seed=3 \
	early:--best-delay=1,--seed=4 \
	loop:--decision-at=12,--best-delay=8,--seed=5 \
	stall:--decision-at=1,--seed=6 \
	column:--width=1,--height=6,--pairs=6,--seed=7 \
	wide:--width=120,--height=2,--pairs=124,--seed=8 \
	reset:--reset-after=7,--pairs=12,--seed=10

$(PRED_BUILD)/pred_tb: $(PRED_RTL) $(PRED_BENCH)
	mkdir -p $(PRED_BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module pred_tb \
		-Mdir $(PRED_BUILD)/obj -o ../pred_tb $(PRED_RTL) $(PRED_BENCH)

# The same bench on a package whose RECON_OFFSET is one cycle longer, for the other parity of the repeat
$(PRED_BUILD)/offset/imd_pkg.sv: rtl/imd_pkg.sv
	mkdir -p $(PRED_BUILD)/offset
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
		sys.stdout.write(re.sub(r'(FORWARD_LATENCY = )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 1), text))" \
		rtl/imd_pkg.sv > $@

$(PRED_BUILD)/pred_tb_offset: $(PRED_BUILD)/offset/imd_pkg.sv $(PRED_RTL) $(PRED_BENCH)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module pred_tb \
		-Mdir $(PRED_BUILD)/offset/obj -o ../../pred_tb_offset $(PRED_BUILD)/offset/imd_pkg.sv \
		$(filter-out rtl/imd_pkg.sv,$(PRED_RTL)) $(PRED_BENCH)

# Four-state run in Icarus, with every RAM word unknown until written
$(PRED_BUILD)/pred_tb.vvp: $(PRED_RTL) $(PRED_BENCH)
	mkdir -p $(PRED_BUILD)
	iverilog -g2012 -gno-assertions -o $@ $(PRED_RTL) $(PRED_BENCH)

unit-pred: $(PRED_BUILD)/pred_tb $(PRED_BUILD)/pred_tb_offset $(PRED_BUILD)/pred_tb.vvp
	set -e; for run in $(PRED_RUNS); do \
		name=$${run%%:*}; options=$$(echo $${run#*:} | tr ',' ' '); \
		python3 tests/unit/pred_vectors.py --output $(PRED_BUILD)/$$name.vec $$options; \
		$(PRED_BUILD)/pred_tb +vectors=$(PRED_BUILD)/$$name.vec > $(PRED_BUILD)/$$name.log; \
		echo "$$name: $$(head -n 1 $(PRED_BUILD)/$$name.log)"; \
		grep -q '^PRED PASS' $(PRED_BUILD)/$$name.log; \
	done
	python3 tests/unit/pred_vectors.py --output $(PRED_BUILD)/offset.vec --package $(PRED_BUILD)/offset/imd_pkg.sv \
		--gaps --seed=9
	$(PRED_BUILD)/pred_tb_offset +vectors=$(PRED_BUILD)/offset.vec > $(PRED_BUILD)/offset.log
	echo "offset: $$(head -n 1 $(PRED_BUILD)/offset.log)"
	grep -q '^PRED PASS' $(PRED_BUILD)/offset.log

	vvp -n $(PRED_BUILD)/pred_tb.vvp +vectors=$(PRED_BUILD)/basic.vec +unknown_ram > $(PRED_BUILD)/four_state.log
	echo "four-state: $$(head -n 1 $(PRED_BUILD)/four_state.log)"
	grep -q '^PRED PASS' $(PRED_BUILD)/four_state.log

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
