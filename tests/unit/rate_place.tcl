set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top $::env(RATE_TOP)

# READ
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(RATE_NETLIST)
link_design $top
read_sdc $::env(RATE_SDC)
source $platform/setRC.tcl

# PLACE
# The unit alone at the block's starting utilization, to see its paths with real fanout and wire.
initialize_floorplan -utilization 52 -aspect_ratio 1 -core_space 5 -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.6 -skip_io
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# TIMING
report_checks -path_delay max -group_path_count 1 -fields {fanout}
report_worst_slack -max
report_tns
report_design_area

# Sizing and buffering as the block flow repairs setup, to see what remains.
repair_timing -setup
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -fields {fanout}
report_worst_slack -max
report_tns
report_design_area
