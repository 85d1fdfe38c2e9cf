.PHONY: unit-io
unit: unit-io

IO_BUILD := build/io
IO_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IO_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
IO_VERILATOR := verilator --binary --timing -j 4 --timescale 1ps/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL

IO_OUT_SOURCES := rtl/imd_sync.sv rtl/imd_reset_sync.sv rtl/imd_clock_gate.sv rtl/imd_stream_out.sv \
	$(IO_CELLS)/sg13g2_udp.v $(IO_CELLS)/sg13g2_stdcell.v tests/unit/io_stream_out_tb.sv
# core and fabric periods in ps, seed and percentage of cycles with m_axis_tready high
IO_OUT_RUNS := 7407:10000:1:70 10000:7407:2:50 7407:20000:3:90 7407:7407:4:30 20000:7407:5:100 7407:10000:6:15 9190:17290:7:71 5922:9702:8:7

IO_WRAPPER_SOURCES := rtl/imd_pkg.sv rtl/imd_sync.sv rtl/imd_reset_sync.sv rtl/imd_clock_gate.sv \
	rtl/imd_sram_256x64.sv rtl/imd_sram_256x48.sv $(IO_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(IO_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(IO_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(IO_CELLS)/sg13g2_udp.v $(IO_CELLS)/sg13g2_stdcell.v tests/unit/io_wrappers_tb.sv

$(IO_BUILD)/io_wrappers_tb: $(IO_WRAPPER_SOURCES)
	mkdir -p $(IO_BUILD)
	$(IO_VERILATOR) --top-module io_wrappers_tb -Mdir $(IO_BUILD)/wrappers -o ../io_wrappers_tb $(IO_WRAPPER_SOURCES) > $(IO_BUILD)/io_wrappers_build.log 2>&1

IO_IN_SOURCES := rtl/imd_pkg.sv rtl/imd_reset_sync.sv rtl/imd_sram_256x64.sv rtl/imd_stream_in.sv \
	$(IO_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(IO_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v tests/unit/io_stream_in_tb.sv
# seed and percentage of cycles with a datapath read
IO_IN_RUNS := 1:40 2:0 3:70 4:95

$(IO_BUILD)/io_stream_in_tb: $(IO_IN_SOURCES)
	mkdir -p $(IO_BUILD)
	$(IO_VERILATOR) --top-module io_stream_in_tb -Mdir $(IO_BUILD)/stream_in -o ../io_stream_in_tb $(IO_IN_SOURCES) > $(IO_BUILD)/io_stream_in_build.log 2>&1

IO_STORE_SOURCES := rtl/imd_pkg.sv rtl/imd_sync.sv rtl/imd_reset_sync.sv rtl/imd_clock_gate.sv \
	rtl/imd_sram_256x64.sv rtl/imd_sram_256x48.sv rtl/imd_result_store.sv rtl/imd_stream_out.sv \
	$(IO_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(IO_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(IO_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(IO_CELLS)/sg13g2_udp.v $(IO_CELLS)/sg13g2_stdcell.v \
	tests/unit/io_result_store_tb.sv
# core and fabric periods in ps, seed, percentage of cycles with m_axis_tready high and fabric resets
IO_STORE_RUNS := 7407:10000:1:100:0 7407:10000:2:40:0 7407:10000:3:70:4 10000:7407:4:20:3 7407:20000:5:90:0

$(IO_BUILD)/io_result_store_tb: $(IO_STORE_SOURCES)
	mkdir -p $(IO_BUILD)
	$(IO_VERILATOR) --top-module io_result_store_tb -Mdir $(IO_BUILD)/result_store -o ../io_result_store_tb $(IO_STORE_SOURCES) > $(IO_BUILD)/io_result_store_build.log 2>&1

$(IO_BUILD)/io_stream_out_tb: $(IO_OUT_SOURCES)
	mkdir -p $(IO_BUILD)
	$(IO_VERILATOR) --top-module io_stream_out_tb -Mdir $(IO_BUILD)/stream_out -o ../io_stream_out_tb $(IO_OUT_SOURCES) > $(IO_BUILD)/io_stream_out_build.log 2>&1

unit-io: $(IO_BUILD)/io_wrappers_tb $(IO_BUILD)/io_stream_in_tb $(IO_BUILD)/io_result_store_tb $(IO_BUILD)/io_stream_out_tb
	$(IO_BUILD)/io_wrappers_tb > $(IO_BUILD)/wrappers.log
	grep "IO WRAPPERS" $(IO_BUILD)/wrappers.log
	grep -q '^IO WRAPPERS PASS' $(IO_BUILD)/wrappers.log
	set -e; for run in $(IO_IN_RUNS); do \
		set -- $$(echo $$run | tr ':' ' '); \
		$(IO_BUILD)/io_stream_in_tb +verilator+rand+reset+2 +verilator+seed+$$1 +seed=$$1 +read=$$2 > $(IO_BUILD)/stream_in_$$1.log; \
		grep "IO STREAM_IN" $(IO_BUILD)/stream_in_$$1.log; \
		grep -q '^IO STREAM_IN PASS' $(IO_BUILD)/stream_in_$$1.log; \
	done
	set -e; for run in $(IO_OUT_RUNS); do \
		set -- $$(echo $$run | tr ':' ' '); \
		$(IO_BUILD)/io_stream_out_tb +verilator+rand+reset+2 +verilator+seed+$$3 +core_ps=$$1 +fabric_ps=$$2 +seed=$$3 +ready=$$4 > $(IO_BUILD)/stream_out_$$3.log; \
		grep "IO STREAM_OUT" $(IO_BUILD)/stream_out_$$3.log; \
		grep -q '^IO STREAM_OUT PASS' $(IO_BUILD)/stream_out_$$3.log; \
	done
	set -e; for run in $(IO_STORE_RUNS); do \
		set -- $$(echo $$run | tr ':' ' '); \
		$(IO_BUILD)/io_result_store_tb +verilator+rand+reset+2 +verilator+seed+$$3 +core_ps=$$1 +fabric_ps=$$2 +seed=$$3 +ready=$$4 +fabric_resets=$$5 > $(IO_BUILD)/result_store_$$3.log; \
		grep "IO RESULT_STORE" $(IO_BUILD)/result_store_$$3.log; \
		grep -q '^IO RESULT_STORE PASS' $(IO_BUILD)/result_store_$$3.log; \
	done
