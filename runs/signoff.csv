name,figure,value
leveler,bench_burst_cycles,12
leveler,bench_traffic_from_ns,496400
leveler,bench_traffic_to_ns,504080
leveler,cell_area_um2,987407
leveler,core_area_um2,4.01315e+06
leveler,die_area_um2,7.43526e+06
leveler,excepted_endpoints,6952
leveler,exceptions,28
leveler,hold_slack_ns,0.111751
leveler,max_delays_ns,75
leveler,multicycles,3
leveler,period_ns,10
leveler,power_mw,24.6758
leveler,setup_slack_ns,0.9626
leveler,synth_cells,39259
leveler,timed_endpoints,54249
leveler,wire_length_um,5.0082e+06
leveler_log2k,bench_burst_cycles,12
leveler_log2k,bench_traffic_from_ns,496400
leveler_log2k,bench_traffic_to_ns,504080
leveler_log2k,cell_area_um2,989385
leveler_log2k,core_area_um2,5.00083e+06
leveler_log2k,die_area_um2,8.76498e+06
leveler_log2k,excepted_endpoints,7456
leveler_log2k,exceptions,30
leveler_log2k,hold_slack_ns,0.114195
leveler_log2k,max_delays_ns,75
leveler_log2k,multicycles,3
leveler_log2k,period_ns,10
leveler_log2k,power_mw,24.562
leveler_log2k,setup_slack_ns,1.84475
leveler_log2k,synth_cells,38879
leveler_log2k,timed_endpoints,54332
leveler_log2k,wire_length_um,5.0326e+06
leveler_patch,bench_burst_cycles,12
leveler_patch,bench_traffic_from_ns,496400
leveler_patch,bench_traffic_to_ns,504080
leveler_patch,cell_area_um2,972284
leveler_patch,core_area_um2,4.01315e+06
leveler_patch,die_area_um2,7.43526e+06
leveler_patch,excepted_endpoints,6916
leveler_patch,exceptions,28
leveler_patch,hold_slack_ns,0.062302
leveler_patch,max_delays_ns,75
leveler_patch,multicycles,3
leveler_patch,period_ns,10
leveler_patch,power_mw,23.9559
leveler_patch,setup_slack_ns,1.09838
leveler_patch,synth_cells,39359
leveler_patch,timed_endpoints,53451
leveler_patch,wire_length_um,4.8611e+06
