source flow/imd/setup.tcl
source flow/lib/stage.tcl

set ::clock_tree_built 1
open_stage $::env(TIMING_ODB) $func_sdc
set out $::env(ECO_BUILD)
set name $::env(TIMING_NAME)
set reports $out/reports
file mkdir $reports

# EXTRACTION
# The revised rules give nominal wire capacitance. Sign-off times the slow corner with 12% more and
# the fast corner with 12% less, so the corner files carry the same spread. Each factor applies to
# the extracted values, not to the last adjustment.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
file delete $design.totCap
write_spef $out/$name.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/${name}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/${name}_fast.spef
read_spef -corner slow $out/${name}_slow.spef
read_spef -corner fast $out/${name}_fast.spef

# REPORTS
report_clock_slack slow $reports/${name}_clocks.txt
report_clock_slack fast $reports/${name}_clocks_fast.txt
report_worst_paths slow 20 $reports/${name}_worst.txt
set summary [open $reports/${name}_slack.txt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    set worst [format "%7.3f ns  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    set failing [llength [find_timing_paths -path_delay $delay -corner $corner -slack_max 0.0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    puts $summary [format "%-4s %-4s failing endpoints %5d  worst slack %s" $corner $delay $failing $worst]
  }
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
