source flow/imd/setup.tcl
source flow/lib/stage.tcl

open_stage $build/3_place.odb $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build/reports

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree, so leaves are clustered by eight at most. The root
# gates drive most of the tree, and the RAM clock pins are still balanced with their registers here.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance
connect_supplies

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# REPAIR
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

# REPORTS
report_clock_slack slow $reports/4_cts_clocks.txt
report_worst_paths slow 10 $reports/4_cts_worst.txt
report_clock_skew > $reports/4_cts_skew.txt

save_stage 4_cts
