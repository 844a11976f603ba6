name,figure,value
ifu_thread,bench_cycles,12185
ifu_thread,bench_packets_per_cycle,0.993
ifu_thread,bench_packets_per_cycle_four_word,0.9517
ifu_thread,bench_redirect_hit_cycles,4
ifu_thread,cell_area_um2,2761.95
ifu_thread,core_area_um2,5756.26
ifu_thread,die_area_um2,6096.49
ifu_thread,excepted_endpoints,0
ifu_thread,exceptions,2
ifu_thread,hold_slack_ns,0.010596
ifu_thread,period_ns,1.111
ifu_thread,power_mw,8.24955
ifu_thread,setup_slack_ns,0.060413
ifu_thread,synth_cells,10767
ifu_thread,timed_endpoints,16027
ifu_thread,wire_length_um,94866.5
