name,figure,value
cluny_ntx,bench_carrier_latency_over_depth,7
cluny_ntx,bench_carriers_per_cycle,2
cluny_ntx,bench_sample_latency,7
cluny_ntx,bench_samples_per_cycle,4
cluny_ntx,cell_area_um2,603410
cluny_ntx,core_area_um2,5.22728e+06
cluny_ntx,die_area_um2,5.32648e+06
cluny_ntx,die_aspect_ratio,1.49912
cluny_ntx,excepted_endpoints,3222
cluny_ntx,exceptions,16
cluny_ntx,hold_slack_ns,0.01996
cluny_ntx,max_delays_ns,12.5
cluny_ntx,period_ns,12.5
cluny_ntx,power_mw,114.736
cluny_ntx,setup_slack_ns,0.288713
cluny_ntx,synth_cells,59739
cluny_ntx,timed_endpoints,43078
cluny_ntx,wire_length_um,2.95535e+06
cluny_ntx_rev2,bench_carrier_latency_over_depth,7
cluny_ntx_rev2,bench_carriers_per_cycle,2
cluny_ntx_rev2,bench_sample_latency,7
cluny_ntx_rev2,bench_samples_per_cycle,4
cluny_ntx_rev2,cell_area_um2,596426
cluny_ntx_rev2,core_area_um2,5.22728e+06
cluny_ntx_rev2,die_area_um2,5.32648e+06
cluny_ntx_rev2,die_aspect_ratio,1.49912
cluny_ntx_rev2,excepted_endpoints,3136
cluny_ntx_rev2,exceptions,16
cluny_ntx_rev2,hold_slack_ns,0.022326
cluny_ntx_rev2,max_delays_ns,12.5
cluny_ntx_rev2,period_ns,12.5
cluny_ntx_rev2,power_mw,110.849
cluny_ntx_rev2,setup_slack_ns,0.11423
cluny_ntx_rev2,synth_cells,59734
cluny_ntx_rev2,timed_endpoints,42889
cluny_ntx_rev2,wire_length_um,2.91452e+06
