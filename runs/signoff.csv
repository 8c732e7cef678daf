name,figure,value
vp8_inter,bench_mb_cycles,140
vp8_inter,bench_miss_pct,42
vp8_inter,bench_split_cycles,231
vp8_inter,bench_unsplit_cycles,81
vp8_inter,cell_area_um2,1.80611e+06
vp8_inter,core_area_um2,6.41081e+06
vp8_inter,die_area_um2,6.48879e+06
vp8_inter,excepted_endpoints,6193
vp8_inter,exceptions,16
vp8_inter,hold_slack_ns,0.099304
vp8_inter,max_delays_ns,7.8
vp8_inter,period_ns,7.8125
vp8_inter,power_mw,105.705
vp8_inter,setup_slack_ns,0.150359
vp8_inter,synth_cells,84653
vp8_inter,timed_endpoints,82515
vp8_inter,wire_length_um,7.30346e+06
vp8_inter_eco,bench_mb_cycles,140
vp8_inter_eco,bench_miss_pct,42
vp8_inter_eco,bench_split_cycles,231
vp8_inter_eco,bench_unsplit_cycles,81
vp8_inter_eco,cell_area_um2,1.80611e+06
vp8_inter_eco,core_area_um2,6.41081e+06
vp8_inter_eco,die_area_um2,6.48879e+06
vp8_inter_eco,excepted_endpoints,6193
vp8_inter_eco,exceptions,16
vp8_inter_eco,hold_slack_ns,0.029898
vp8_inter_eco,max_delays_ns,7.8
vp8_inter_eco,period_ns,7.8125
vp8_inter_eco,power_mw,105.719
vp8_inter_eco,setup_slack_ns,0.150359
vp8_inter_eco,synth_cells,84653
vp8_inter_eco,timed_endpoints,82515
vp8_inter_eco,wire_length_um,7.30771e+06
