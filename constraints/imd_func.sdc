# CLOCKS
create_clock -name core_clk -period 7.407 [get_ports core_clk]
create_clock -name fabric_clk -period 10.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode: shift off and the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_axis_*]

# INPUT STREAM
source /opt/signoff/sdc.tcl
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

# SCAN PORTS
# Unused in this mode, they are held to the input stream's budgets so that the chain ends stay near
# their pins. Chain 0 starts on the fabric_clk flops, so its input counts from that clock.
set scan_core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.0 $scan_core_inputs
set_input_delay {*}$outside -min 0.0 $scan_core_inputs
set_output_delay {*}$outside -max 3.3 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set outside [at_mean_arrival fabric_clk]
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0]}]

# RESETS
# Both resets are asynchronous to every clock. Their assertion is bounded, and release is timed from
# the synchronizers, so the port paths need no hold check.
set_max_delay 7.4 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# CLOCK CROSSINGS
# The Gray pointers, the flush requests and acknowledges and the echo of the core request enter the
# other domain only at the first stage of a two-flop synchronizer. A bound of one core period keeps the skew between pointer bits
# below one destination cycle, and hold has no meaning across asynchronous clocks.
set_max_delay 7.4 -ignore_clock_latency -to [get_pins *sync_stage1*/D]
set_false_path -hold -to [get_pins *sync_stage1*/D]

# The FIFO words are written on core_clk and read on fabric_clk only after the synchronized write
# pointer has shown them. The pointer is published a core cycle after the write, and neither the
# words nor the pointer take the core reset, so a word holds still for two fabric cycles before it
# is used and until it is read.
set fifo_words [get_cells {*memory_data* *memory_last* *memory_user*}]
set_max_delay 7.4 -ignore_clock_latency -from $fifo_words -to [get_clocks fabric_clk]
set_false_path -hold -from $fifo_words -to [get_clocks fabric_clk]

# SCAN LOCKUP LATCHES
# Each lockup latch passes the last fabric_clk bit of a chain to a core_clk flop's scan input, which
# scan_en = 0 deselects in this mode. The path gets the crossing bound. The latches exist once the
# chains are stitched after placement, so earlier stages find none.
set lockups [get_cells -quiet lockup_*]
if {[llength $lockups]} {
  set_max_delay 7.4 -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
