source flow/imd/setup.tcl
source flow/lib/stage.tcl

open_stage $build/2_pdn.odb $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports
file mkdir $reports

# GLOBAL PLACEMENT
global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# Clocks are ideal here. The RAM clocks will be set about 0.8 ns ahead of their registers by the tree,
# which these figures do not yet include.
estimate_parasitics -placement
report_design_area
report_clock_slack slow $reports/3_place_clocks.txt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
check_setup -verbose > $reports/3_place_check_setup.txt

save_stage 3_place
