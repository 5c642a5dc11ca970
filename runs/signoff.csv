name,figure,value
ivh,bench_crsp_latency_cycles,3
ivh,bench_cycles,9590
ivh,bench_ingress_latency_cycles,4
ivh,bench_replay_latency_cycles,6
ivh,bench_snoop_ops_per_cycle,1
ivh,bench_stream_ops_per_cycle,1
ivh,cell_area_um2,8900.9
ivh,core_area_um2,17905.3
ivh,die_area_um2,19085.2
ivh,excepted_endpoints,338
ivh,exceptions,13
ivh,hold_slack_ns,0.005089
ivh,max_delays_ns,1.555
ivh,period_ns,1.111
ivh,power_mw,64.9513
ivh,setup_slack_ns,0.020047
ivh,synth_cells,42036
ivh,timed_endpoints,69612
ivh,wire_length_um,514348
ivh_eco1,bench_crsp_latency_cycles,3
ivh_eco1,bench_cycles,9590
ivh_eco1,bench_ingress_latency_cycles,4
ivh_eco1,bench_replay_latency_cycles,6
ivh_eco1,bench_snoop_ops_per_cycle,1
ivh_eco1,bench_stream_ops_per_cycle,1
ivh_eco1,cell_area_um2,8900.99
ivh_eco1,core_area_um2,17905.3
ivh_eco1,die_area_um2,19085.2
ivh_eco1,excepted_endpoints,338
ivh_eco1,exceptions,13
ivh_eco1,hold_slack_ns,0.005089
ivh_eco1,max_delays_ns,1.555
ivh_eco1,period_ns,1.111
ivh_eco1,power_mw,64.9514
ivh_eco1,setup_slack_ns,0.020047
ivh_eco1,synth_cells,42141
ivh_eco1,timed_endpoints,69612
ivh_eco1,wire_length_um,514350
