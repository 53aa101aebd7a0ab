name,figure,value
fms,bench_descriptors_per_cycle,1
fms,bench_full_end_ns,20172
fms,bench_full_start_ns,170
fms,bench_idle_end_ns,23212
fms,bench_idle_start_ns,20212
fms,bench_latency_cycles,9
fms,cell_area_um2,5276.06
fms,core_area_um2,18271.1
fms,die_area_um2,19106.2
fms,excepted_endpoints,5004
fms,exceptions,10
fms,hold_slack_ns,0.012974
fms,max_delays_ns,31.4
fms,period_ns,1
fms,power_mw,118.124
fms,setup_slack_ns,0.03293
fms,synth_cells,33823
fms,timed_endpoints,21797
fms,wire_length_um,246006
fms_1g2-full,bench_descriptors_per_cycle,1
fms_1g2-full,bench_full_end_ns,16823.4
fms_1g2-full,bench_full_start_ns,141.8
fms_1g2-full,bench_idle_end_ns,19358.8
fms_1g2-full,bench_idle_start_ns,16856.8
fms_1g2-full,bench_latency_cycles,9
fms_1g2-full,cell_area_um2,5707.72
fms_1g2-full,core_area_um2,18271.1
fms_1g2-full,die_area_um2,19106.2
fms_1g2-full,excepted_endpoints,5244
fms_1g2-full,exceptions,12
fms_1g2-full,hold_slack_ns,0.013203
fms_1g2-full,max_delays_ns,32.066
fms_1g2-full,period_ns,0.833
fms_1g2-full,power_mw,93.3781
fms_1g2-full,setup_slack_ns,0.038226
fms_1g2-full,synth_cells,36748
fms_1g2-full,timed_endpoints,22381
fms_1g2-full,wire_length_um,272671
fms_1g2_eco,bench_descriptors_per_cycle,1
fms_1g2_eco,bench_full_end_ns,16823.4
fms_1g2_eco,bench_full_start_ns,141.8
fms_1g2_eco,bench_idle_end_ns,19358.8
fms_1g2_eco,bench_idle_start_ns,16856.8
fms_1g2_eco,bench_latency_cycles,9
fms_1g2_eco,cell_area_um2,5707.72
fms_1g2_eco,core_area_um2,18271.1
fms_1g2_eco,die_area_um2,19106.2
fms_1g2_eco,excepted_endpoints,5244
fms_1g2_eco,exceptions,12
fms_1g2_eco,hold_slack_ns,0.013204
fms_1g2_eco,max_delays_ns,28.866
fms_1g2_eco,period_ns,0.833
fms_1g2_eco,power_mw,93.3941
fms_1g2_eco,setup_slack_ns,0.038235
fms_1g2_eco,synth_cells,36111
fms_1g2_eco,timed_endpoints,22381
fms_1g2_eco,wire_length_um,272681
fms_eco,bench_descriptors_per_cycle,1
fms_eco,bench_full_end_ns,20172
fms_eco,bench_full_start_ns,170
fms_eco,bench_idle_end_ns,23212
fms_eco,bench_idle_start_ns,20212
fms_eco,bench_latency_cycles,9
fms_eco,cell_area_um2,5503.22
fms_eco,core_area_um2,18271.1
fms_eco,die_area_um2,19106.2
fms_eco,excepted_endpoints,5200
fms_eco,exceptions,12
fms_eco,hold_slack_ns,0.014374
fms_eco,max_delays_ns,32.4
fms_eco,period_ns,1
fms_eco,power_mw,118.246
fms_eco,setup_slack_ns,0.035458
fms_eco,synth_cells,35702
fms_eco,timed_endpoints,22189
fms_eco,wire_length_um,256395
fms_lp,bench_descriptors_per_cycle,1
fms_lp,bench_full_end_ns,20172
fms_lp,bench_full_start_ns,170
fms_lp,bench_idle_end_ns,23212
fms_lp,bench_idle_start_ns,20212
fms_lp,bench_latency_cycles,9
fms_lp,cell_area_um2,5564.98
fms_lp,core_area_um2,18271.1
fms_lp,die_area_um2,19106.2
fms_lp,excepted_endpoints,5408
fms_lp,exceptions,12
fms_lp,hold_slack_ns,0.012528
fms_lp,max_delays_ns,32.4
fms_lp,period_ns,1
fms_lp,power_mw,76.6725
fms_lp,setup_slack_ns,0.072145
fms_lp,synth_cells,35917
fms_lp,timed_endpoints,22643
fms_lp,wire_length_um,267104
fms_lp_eco,bench_descriptors_per_cycle,1
fms_lp_eco,bench_full_end_ns,20172
fms_lp_eco,bench_full_start_ns,170
fms_lp_eco,bench_idle_end_ns,23212
fms_lp_eco,bench_idle_start_ns,20212
fms_lp_eco,bench_latency_cycles,9
fms_lp_eco,cell_area_um2,5564.98
fms_lp_eco,core_area_um2,18271.1
fms_lp_eco,die_area_um2,19106.2
fms_lp_eco,excepted_endpoints,5408
fms_lp_eco,exceptions,12
fms_lp_eco,hold_slack_ns,0.012528
fms_lp_eco,max_delays_ns,29.2
fms_lp_eco,period_ns,1
fms_lp_eco,power_mw,76.6867
fms_lp_eco,setup_slack_ns,0.072145
fms_lp_eco,synth_cells,36255
fms_lp_eco,timed_endpoints,22643
fms_lp_eco,wire_length_um,267112
