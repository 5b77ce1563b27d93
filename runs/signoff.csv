name,figure,value
scu,bench_pairs_per_cycle,3.9996
scu,cell_area_um2,13824.4
scu,core_area_um2,80939.3
scu,die_area_um2,83437.3
scu,excepted_endpoints,2468
scu,exceptions,13
scu,hold_slack_ns,0.014638
scu,max_delays_ns,0.941
scu,period_ns,0.941
scu,power_mw,160.969
scu,setup_slack_ns,0.104537
scu,synth_cells,73236
scu,timed_endpoints,99714
scu,wire_length_um,559524
