name,figure,value
mdm,bench_hit_cycles,3400
mdm,bench_hit_latency_cycles,18
mdm,bench_hit_lines,1200
mdm,bench_writeback_cycles_per_line,4
mdm,cell_area_um2,14962.1
mdm,core_area_um2,56990.4
mdm,die_area_um2,59128.9
mdm,excepted_endpoints,43733
mdm,exceptions,30
mdm,hit_cycles_per_line,2.83333
mdm,hold_slack_ns,-0.0027
mdm,max_delays_ns,0.94
mdm,multicycles,2
mdm,period_ns,0.941
mdm,power_mw,120.551
mdm,setup_slack_ns,-0.013219
mdm,synth_cells,79367
mdm,timed_endpoints,64863
mdm,wire_length_um,972731
