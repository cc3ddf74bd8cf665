name,figure,value
algoma_rip,bench_column_cycles,8192
algoma_rip,bench_point_cycles_per_kpoint,1000
algoma_rip,cell_area_um2,11190.3
algoma_rip,core_area_um2,27115.6
algoma_rip,die_area_um2,28934
algoma_rip,excepted_endpoints,343
algoma_rip,exceptions,18
algoma_rip,hold_slack_ns,0.008466
algoma_rip,max_delays_ns,0.9375
algoma_rip,period_ns,0.9375
algoma_rip,power_mw,61.1118
algoma_rip,setup_slack_ns,0.029258
algoma_rip,synth_cells,76949
algoma_rip,timed_endpoints,47968
algoma_rip,wire_length_um,555057
