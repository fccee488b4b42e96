name,figure,value
mdm,bench_hit_cycles,3400
mdm,bench_hit_latency_cycles,18
mdm,bench_hit_lines,1200
mdm,bench_writeback_cycles_per_line,4
mdm,cell_area_um2,14961.4
mdm,core_area_um2,56990.4
mdm,die_area_um2,59128.9
mdm,excepted_endpoints,44027
mdm,exceptions,30
mdm,hit_cycles_per_line,2.83333
mdm,hold_slack_ns,-0.000265
mdm,max_delays_ns,0.94
mdm,multicycles,2
mdm,period_ns,0.941
mdm,power_mw,121.52
mdm,setup_slack_ns,-0.0054
mdm,synth_cells,79348
mdm,timed_endpoints,65158
mdm,wire_length_um,980379
