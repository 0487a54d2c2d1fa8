name,figure,value
cso,bench_latency_cycles,11
cso,bench_steady_end_ns,4145.6
cso,bench_steady_start_ns,291.2
cso,bench_throughput_gbps,544.1
cso,cell_area_um2,10388.4
cso,core_area_um2,33271.1
cso,die_area_um2,34079.9
cso,excepted_endpoints,1042
cso,exceptions,8
cso,hold_slack_ns,0.004517
cso,max_delays_ns,1.941
cso,period_ns,0.941
cso,power_mw,112.351
cso,setup_slack_ns,0.02578
cso,synth_cells,59155
cso,timed_endpoints,49484
cso,wire_length_um,678385
cso_compact,bench_latency_cycles,11
cso_compact,bench_steady_end_ns,4145.6
cso_compact,bench_steady_start_ns,291.2
cso_compact,bench_throughput_gbps,544.1
cso_compact,cell_area_um2,10347.3
cso_compact,core_area_um2,29859.9
cso_compact,die_area_um2,30628.4
cso_compact,excepted_endpoints,1042
cso_compact,exceptions,8
cso_compact,hold_slack_ns,0.006146
cso_compact,max_delays_ns,1.941
cso_compact,period_ns,0.941
cso_compact,power_mw,112.469
cso_compact,setup_slack_ns,0.019941
cso_compact,synth_cells,59155
cso_compact,timed_endpoints,49484
cso_compact,wire_length_um,658397
cso_reva1,bench_latency_cycles,11
cso_reva1,bench_steady_end_ns,4145.6
cso_reva1,bench_steady_start_ns,291.2
cso_reva1,bench_throughput_gbps,544.1
cso_reva1,cell_area_um2,10388.6
cso_reva1,core_area_um2,33271.1
cso_reva1,die_area_um2,34079.9
cso_reva1,excepted_endpoints,1042
cso_reva1,exceptions,8
cso_reva1,hold_slack_ns,0.005048
cso_reva1,max_delays_ns,1.941
cso_reva1,period_ns,0.941
cso_reva1,power_mw,112.273
cso_reva1,setup_slack_ns,0.025775
cso_reva1,synth_cells,59097
cso_reva1,timed_endpoints,49484
cso_reva1,wire_length_um,678426
cso_revb,bench_latency_cycles,11
cso_revb,bench_steady_end_ns,4145.6
cso_revb,bench_steady_start_ns,291.2
cso_revb,bench_throughput_gbps,544.1
cso_revb,cell_area_um2,10389.3
cso_revb,core_area_um2,33271.1
cso_revb,die_area_um2,34079.9
cso_revb,excepted_endpoints,1044
cso_revb,exceptions,8
cso_revb,hold_slack_ns,0.005045
cso_revb,max_delays_ns,1.941
cso_revb,period_ns,0.941
cso_revb,power_mw,112.532
cso_revb,setup_slack_ns,0.021277
cso_revb,synth_cells,59155
cso_revb,timed_endpoints,49485
cso_revb,wire_length_um,686229
cso_revb1,bench_latency_cycles,11
cso_revb1,bench_steady_end_ns,4145.6
cso_revb1,bench_steady_start_ns,291.2
cso_revb1,bench_throughput_gbps,544.1
cso_revb1,cell_area_um2,10389.1
cso_revb1,core_area_um2,33271.1
cso_revb1,die_area_um2,34079.9
cso_revb1,excepted_endpoints,1044
cso_revb1,exceptions,8
cso_revb1,hold_slack_ns,0.005045
cso_revb1,max_delays_ns,1.941
cso_revb1,period_ns,0.941
cso_revb1,power_mw,112.454
cso_revb1,setup_slack_ns,0.022383
cso_revb1,synth_cells,59097
cso_revb1,timed_endpoints,49485
cso_revb1,wire_length_um,686261
cso_revc,bench_latency_cycles,11
cso_revc,bench_steady_end_ns,4145.6
cso_revc,bench_steady_start_ns,291.2
cso_revc,bench_throughput_gbps,544.1
cso_revc,cell_area_um2,10726.4
cso_revc,core_area_um2,33271.1
cso_revc,die_area_um2,34079.9
cso_revc,excepted_endpoints,1044
cso_revc,exceptions,8
cso_revc,hold_slack_ns,0.012159
cso_revc,max_delays_ns,1.941
cso_revc,period_ns,0.941
cso_revc,power_mw,114.898
cso_revc,setup_slack_ns,0.015324
cso_revc,synth_cells,59097
cso_revc,timed_endpoints,49485
cso_revc,wire_length_um,690401
cso_revc1,bench_latency_cycles,11
cso_revc1,bench_steady_end_ns,4145.6
cso_revc1,bench_steady_start_ns,291.2
cso_revc1,bench_throughput_gbps,544.1
cso_revc1,cell_area_um2,10760.8
cso_revc1,core_area_um2,33271.1
cso_revc1,die_area_um2,34079.9
cso_revc1,excepted_endpoints,988
cso_revc1,exceptions,8
cso_revc1,hold_slack_ns,0.013018
cso_revc1,max_delays_ns,1.941
cso_revc1,period_ns,0.941
cso_revc1,power_mw,115.267
cso_revc1,setup_slack_ns,0.01752
cso_revc1,synth_cells,60037
cso_revc1,timed_endpoints,49738
cso_revc1,wire_length_um,690234
