name,figure,value
algoma_rip,bench_column_cycles,4161
algoma_rip,bench_point_cycles_per_kpoint,1000
algoma_rip,cell_area_um2,12676.6
algoma_rip,core_area_um2,29292.1
algoma_rip,die_area_um2,31180.5
algoma_rip,excepted_endpoints,343
algoma_rip,exceptions,18
algoma_rip,hold_slack_ns,0.000649
algoma_rip,max_delays_ns,0.9375
algoma_rip,period_ns,0.9375
algoma_rip,power_mw,65.2759
algoma_rip,setup_slack_ns,-0.010854
algoma_rip,synth_cells,85114
algoma_rip,timed_endpoints,49126
algoma_rip,wire_length_um,644848
