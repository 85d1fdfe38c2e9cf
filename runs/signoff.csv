name,figure,value
imd,bench_busy_end_ns,155841
imd,bench_busy_start_ns,29441
imd,bench_idle_end_ns,194027
imd,bench_idle_start_ns,177729
imd,bench_mb_cycles,898
imd,cell_area_um2,1.90075e+06
imd,core_area_um2,4.39015e+06
imd,die_area_um2,4.55488e+06
imd,excepted_endpoints,27850
imd,exceptions,15
imd,hold_slack_ns,0.052936
imd,max_delays_ns,7.4
imd,period_ns,7.407
imd,power_mw,177.451
imd,setup_slack_ns,0.106182
imd,synth_cells,85474
imd,timed_endpoints,83782
imd,wire_length_um,6.72518e+06
imd_eco,bench_busy_end_ns,155841
imd_eco,bench_busy_start_ns,29441
imd_eco,bench_idle_end_ns,194027
imd_eco,bench_idle_start_ns,177729
imd_eco,bench_mb_cycles,898
imd_eco,cell_area_um2,1.91278e+06
imd_eco,core_area_um2,4.39015e+06
imd_eco,die_area_um2,4.55488e+06
imd_eco,eco_moved_pct,0.594384
imd_eco,excepted_endpoints,27850
imd_eco,exceptions,15
imd_eco,hold_slack_ns,0.074702
imd_eco,max_delays_ns,7.4
imd_eco,period_ns,7.407
imd_eco,power_mw,179.76
imd_eco,setup_slack_ns,0.104599
imd_eco,synth_cells,85474
imd_eco,timed_endpoints,83782
imd_eco,wire_length_um,6.72834e+06
