name,figure,value
cluny_ntx,bench_carrier_latency_over_depth,7
cluny_ntx,bench_carriers_per_cycle,2
cluny_ntx,bench_sample_latency,7
cluny_ntx,bench_samples_per_cycle,4
cluny_ntx,cell_area_um2,578521
cluny_ntx,core_area_um2,5.09178e+06
cluny_ntx,die_area_um2,5.1897e+06
cluny_ntx,excepted_endpoints,3136
cluny_ntx,exceptions,16
cluny_ntx,hold_slack_ns,0.034225
cluny_ntx,max_delays_ns,12.5
cluny_ntx,period_ns,12.5
cluny_ntx,power_mw,107.093
cluny_ntx,setup_slack_ns,0.209406
cluny_ntx,synth_cells,59819
cluny_ntx,timed_endpoints,42985
cluny_ntx,wire_length_um,2.92093e+06
