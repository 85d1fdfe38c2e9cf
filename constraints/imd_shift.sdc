# CLOCKS
# The tester drives both clocks from one source in shift, so the two are timed together here.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed, so the tester holds the flops out of reset directly.
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_*]

# SCAN PORTS
# Chain 0 starts on the fabric_clk flops, so its input counts from that clock.
source /opt/signoff/sdc.tcl
set scan_core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 10.0 $scan_core_inputs
set_input_delay {*}$outside -min 0.0 $scan_core_inputs
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set outside [at_mean_arrival fabric_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0]}]

# INPUT STREAM
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$outside -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# OUTPUT STREAM
set outside [at_mean_arrival fabric_clk]
set_output_delay {*}$outside -max 5.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$outside -max 4.5 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# CLOCK CROSSINGS
# A synchronizer's first stage takes its scan input in this mode, since scan_en selects SCD in every
# flop, so the other domain's word at D is never captured here. Hold at those D pins has no meaning
# in shift; the chains' own paths into the same flops keep their hold checks at SCD.
set_false_path -hold -to [get_pins *sync_stage1*/D]

# RESETS
# The reset ports stay asynchronous in shift. They reach every flop here, and the bound keeps that
# tree inside one core period.
set_max_delay 7.4 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
