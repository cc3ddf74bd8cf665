name,figure,value
algoma_rip,bench_column_cycles,4161
algoma_rip,bench_point_cycles_per_kpoint,1000
