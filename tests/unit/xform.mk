# Unit tests of the forward transform, quantizer, dequantizer and inverse transform
.PHONY: unit-xform unit-xform-synth
unit: unit-xform

XFORM_BUILD := build/xform
XFORM_UNITS := imd_forward_transform imd_quantize imd_dequantize imd_inverse_transform
XFORM_RTL := rtl/imd_pkg.sv $(addprefix rtl/,$(addsuffix .sv,$(XFORM_UNITS)))

$(XFORM_BUILD)/xform_tb: $(XFORM_RTL) tests/unit/xform_tb.sv
	mkdir -p $(XFORM_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module xform_tb \
		-Mdir $(XFORM_BUILD)/obj -o ../xform_tb $(XFORM_RTL) tests/unit/xform_tb.sv

unit-xform: $(XFORM_BUILD)/xform_tb
	python3 tests/unit/xform_vectors.py $(XFORM_BUILD)/vectors
	$(XFORM_BUILD)/xform_tb +vectors=$(XFORM_BUILD)/vectors | tee $(XFORM_BUILD)/xform_tb.log
	grep -q '^xform_tb: PASS' $(XFORM_BUILD)/xform_tb.log

# Each unit alone through the flow's synthesis script, for its cell count
unit-xform-synth:
	set -e; for unit in $(XFORM_UNITS); do \
		mkdir -p $(XFORM_BUILD)/synth/$$unit; \
		TMPDIR=/tmp FLOW_TOP=$$unit FLOW_RESULTS=$(XFORM_BUILD)/synth/$$unit \
		FLOW_REPORTS=$(XFORM_BUILD)/synth/$$unit FLOW_PLATFORM=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		FLOW_MACROS= FLOW_RTL="rtl/imd_pkg.sv rtl/$$unit.sv" FLOW_PERIOD_PS=7407 \
		yosys -q -l $(XFORM_BUILD)/synth/$$unit/yosys.log -c flow/synth.tcl > /dev/null; \
		echo "$$unit $$(grep -E ' cells$$' $(XFORM_BUILD)/synth/$$unit/synth_stat.txt)"; \
	done
