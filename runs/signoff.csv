name,figure,value
cessnock_rrd,bench_candidates_per_cycle,1
cessnock_rrd,bench_cycles,1303
cessnock_rrd,cell_area_um2,8873.67
cessnock_rrd,core_area_um2,17080.6
cessnock_rrd,die_area_um2,18348.7
cessnock_rrd,excepted_endpoints,760
cessnock_rrd,exceptions,14
cessnock_rrd,hold_slack_ns,0.009772
cessnock_rrd,max_delays_ns,1.2475
cessnock_rrd,period_ns,1.2475
cessnock_rrd,power_mw,93.6489
cessnock_rrd,setup_slack_ns,0.014205
cessnock_rrd,synth_cells,50375
cessnock_rrd,timed_endpoints,49351
cessnock_rrd,wire_length_um,387020
cessnock_rrd_eco,bench_candidates_per_cycle,1
cessnock_rrd_eco,bench_cycles,1303
cessnock_rrd_eco,cell_area_um2,8898.14
cessnock_rrd_eco,core_area_um2,17080.6
cessnock_rrd_eco,die_area_um2,18348.7
cessnock_rrd_eco,excepted_endpoints,760
cessnock_rrd_eco,exceptions,14
cessnock_rrd_eco,hold_slack_ns,0.011833
cessnock_rrd_eco,max_delays_ns,1.2475
cessnock_rrd_eco,period_ns,1.2475
cessnock_rrd_eco,power_mw,93.9455
cessnock_rrd_eco,setup_slack_ns,0.017826
cessnock_rrd_eco,synth_cells,50375
cessnock_rrd_eco,timed_endpoints,49351
cessnock_rrd_eco,wire_length_um,387445
