name,figure,value
imd,bench_busy_end_ns,155841
imd,bench_busy_start_ns,29441
imd,bench_idle_end_ns,194027
imd,bench_idle_start_ns,177729
imd,bench_mb_cycles,898
imd,cell_area_um2,1.87926e+06
imd,core_area_um2,4.39015e+06
imd,die_area_um2,4.55488e+06
imd,excepted_endpoints,27850
imd,exceptions,15
imd,hold_slack_ns,0.051879
imd,max_delays_ns,7.4
imd,period_ns,7.407
imd,power_mw,164.614
imd,setup_slack_ns,0.199015
imd,synth_cells,85474
imd,timed_endpoints,83782
imd,wire_length_um,6.72871e+06
imd_eco,bench_busy_end_ns,155841
imd_eco,bench_busy_start_ns,29441
imd_eco,bench_idle_end_ns,194027
imd_eco,bench_idle_start_ns,177729
imd_eco,bench_mb_cycles,898
imd_eco,cell_area_um2,1.89141e+06
imd_eco,core_area_um2,4.39015e+06
imd_eco,die_area_um2,4.55488e+06
imd_eco,eco_moved_pct,0.570265
imd_eco,excepted_endpoints,27850
imd_eco,exceptions,15
imd_eco,hold_slack_ns,0.085946
imd_eco,max_delays_ns,7.4
imd_eco,period_ns,7.407
imd_eco,power_mw,166.938
imd_eco,setup_slack_ns,0.134698
imd_eco,synth_cells,85474
imd_eco,timed_endpoints,83782
imd_eco,wire_length_um,6.73212e+06
