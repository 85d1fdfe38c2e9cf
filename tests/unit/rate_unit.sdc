# CORE CLOCK
create_clock -name core_clk -period 7.407 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]

# UNIT PORTS
# Inputs come from registers of the neighbouring units, outputs go to their registers.
set inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_input_delay 0.5 -clock core_clk $inputs
set_output_delay 0.5 -clock core_clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 $inputs
set_load 0.01 [all_outputs]
set_timing_derate -late 1.05

