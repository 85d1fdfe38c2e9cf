source flow/imd/setup.tcl
source flow/lib/stage.tcl

set ::clock_tree_built 1
open_stage $build/5_close.odb $func_sdc
set reports $build/reports
connect_supplies

# DATABASE, DEF AND NETLIST
# They are written before extraction, which drops the router's patches from the wires.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
file delete $design.totCap
# Each factor applies to the extracted values, not to the last adjustment.
dict for {corner scale} $corner_rc_scale {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $build/6_final_$corner.spef
  read_spef -corner $corner $build/6_final_$corner.spef
}

# REPORTS
report_clock_slack slow $reports/6_final_clocks.txt
report_clock_slack fast $reports/6_final_clocks_fast.txt
report_worst_paths slow 20 $reports/6_final_worst.txt
set out [open $reports/6_final_slack.txt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts $out [format "%-4s %-4s worst slack %7.3f ns  %s" $corner $delay [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_design_area
