name,figure,value
imd,cell_area_um2,1.85319e+06
imd,core_area_um2,4.39015e+06
imd,die_area_um2,4.55488e+06
imd,hold_slack_ns,0.045566
imd,period_ns,7.407
imd,power_mw,174.217
imd,setup_slack_ns,-0.252022
imd,synth_cells,82564
imd,wire_length_um,6.92655e+06
