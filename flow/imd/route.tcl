source flow/imd/setup.tcl
source flow/lib/stage.tcl

set ::clock_tree_built 1
open_stage $build/5_grt.odb $func_sdc
set reports $build/reports

# FILL
# Fill goes in ahead of the detailed router so that it routes around it. Decap cells stay out,
# because their Metal1 breaks spacing to wires routed beside them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_args [list -output_drc $reports/5_route_drc.rpt -output_maze $build/5_route_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < 2} {
  remove_fillers
  repair_antennas
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  connect_supplies
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/5_route_antennas.txt
save_stage 5_route
