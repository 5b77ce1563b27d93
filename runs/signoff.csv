name,figure,value
scu,bench_label_latency_rows,64.06
scu,bench_pairs_per_cycle,3.9996
scu,cell_area_um2,13714.8
scu,core_area_um2,80939.3
scu,die_area_um2,83437.3
scu,excepted_endpoints,2468
scu,exceptions,13
scu,hold_slack_ns,0.014418
scu,max_delays_ns,0.941
scu,period_ns,0.941
scu,power_mw,161.378
scu,setup_slack_ns,0.070915
scu,synth_cells,73236
scu,timed_endpoints,100266
scu,wire_length_um,562287
scu-compact,bench_label_latency_rows,64.06
scu-compact,bench_pairs_per_cycle,3.9996
scu-compact,cell_area_um2,13701
scu-compact,core_area_um2,65673
scu-compact,die_area_um2,67926.5
scu-compact,excepted_endpoints,2468
scu-compact,exceptions,13
scu-compact,hold_slack_ns,0.013764
scu-compact,max_delays_ns,0.941
scu-compact,period_ns,0.941
scu-compact,power_mw,161.534
scu-compact,setup_slack_ns,0.043356
scu-compact,synth_cells,71424
scu-compact,timed_endpoints,100266
scu-compact,wire_length_um,586977
scu-eco1,bench_label_latency_rows,64.06
scu-eco1,bench_pairs_per_cycle,3.9996
scu-eco1,cell_area_um2,13715.6
scu-eco1,core_area_um2,80939.3
scu-eco1,die_area_um2,83437.3
scu-eco1,excepted_endpoints,2468
scu-eco1,exceptions,13
scu-eco1,hold_slack_ns,0.013119
scu-eco1,max_delays_ns,0.941
scu-eco1,period_ns,0.941
scu-eco1,power_mw,161.378
scu-eco1,setup_slack_ns,0.070915
scu-eco1,synth_cells,71424
scu-eco1,timed_endpoints,100266
scu-eco1,wire_length_um,562881
scu-eco2,bench_label_latency_rows,64.06
scu-eco2,bench_pairs_per_cycle,3.9996
scu-eco2,cell_area_um2,13906.6
scu-eco2,core_area_um2,65673
scu-eco2,die_area_um2,67926.5
scu-eco2,excepted_endpoints,2468
scu-eco2,exceptions,13
scu-eco2,hold_slack_ns,0.013404
scu-eco2,max_delays_ns,0.941
scu-eco2,period_ns,0.941
scu-eco2,power_mw,162.188
scu-eco2,setup_slack_ns,0.038632
scu-eco2,synth_cells,71284
scu-eco2,timed_endpoints,100629
scu-eco2,wire_length_um,596417
scu-r13,bench_label_latency_rows,64.06
scu-r13,bench_pairs_per_cycle,3.9996
scu-r13,cell_area_um2,13847.6
scu-r13,core_area_um2,65673
scu-r13,die_area_um2,67926.5
scu-r13,excepted_endpoints,2404
scu-r13,exceptions,13
scu-r13,hold_slack_ns,0.013937
scu-r13,max_delays_ns,0.941
scu-r13,period_ns,0.941
scu-r13,power_mw,161.884
scu-r13,setup_slack_ns,0.053369
scu-r13,synth_cells,70927
scu-r13,timed_endpoints,100407
scu-r13,wire_length_um,578066
scu-spares,bench_label_latency_rows,64.06
scu-spares,bench_pairs_per_cycle,3.9996
scu-spares,cell_area_um2,13906.6
scu-spares,core_area_um2,65673
scu-spares,die_area_um2,67926.5
scu-spares,excepted_endpoints,2468
scu-spares,exceptions,13
scu-spares,hold_slack_ns,0.013404
scu-spares,max_delays_ns,0.941
scu-spares,period_ns,0.941
scu-spares,power_mw,162.186
scu-spares,setup_slack_ns,0.038632
scu-spares,synth_cells,71424
scu-spares,timed_endpoints,100629
scu-spares,wire_length_um,596202
