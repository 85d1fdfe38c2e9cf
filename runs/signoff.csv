name,figure,value
imd,bench_busy_end_ns,155891
imd,bench_busy_start_ns,29461
imd,bench_idle_end_ns,194086
imd,bench_idle_start_ns,177788
imd,bench_mb_cycles,898
imd,cell_area_um2,1.87754e+06
imd,core_area_um2,4.39015e+06
imd,die_area_um2,4.55488e+06
imd,excepted_endpoints,26739
imd,exceptions,15
imd,hold_slack_ns,0.044742
imd,max_delays_ns,7.4
imd,period_ns,7.407
imd,power_mw,162.748
imd,setup_slack_ns,0.235255
imd,synth_cells,85159
imd,timed_endpoints,82673
imd,wire_length_um,6.62e+06
imd_eco,bench_busy_end_ns,155891
imd_eco,bench_busy_start_ns,29461
imd_eco,bench_idle_end_ns,194086
imd_eco,bench_idle_start_ns,177788
imd_eco,bench_mb_cycles,898
imd_eco,cell_area_um2,1.88984e+06
imd_eco,core_area_um2,4.39015e+06
imd_eco,die_area_um2,4.55488e+06
imd_eco,eco_moved_pct,0.549333
imd_eco,excepted_endpoints,26739
imd_eco,exceptions,15
imd_eco,hold_slack_ns,0.096629
imd_eco,max_delays_ns,7.4
imd_eco,period_ns,7.407
imd_eco,power_mw,165.011
imd_eco,setup_slack_ns,0.197327
imd_eco,synth_cells,85159
imd_eco,timed_endpoints,82673
imd_eco,wire_length_um,6.62175e+06
