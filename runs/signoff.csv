name,figure,value
ivh,bench_crsp_latency_cycles,3
ivh,bench_cycles,9591
ivh,bench_ingress_latency_cycles,4
ivh,bench_replay_latency_cycles,6
ivh,bench_replay_latency_higher_heads_cycles,76
ivh,bench_snoop_ops_per_cycle,1
ivh,bench_stream_ops_per_cycle,1
ivh,cell_area_um2,8786.75
ivh,core_area_um2,17905.3
ivh,die_area_um2,19085.2
ivh,excepted_endpoints,344
ivh,exceptions,13
ivh,hold_slack_ns,0.005012
ivh,max_delays_ns,1.555
ivh,period_ns,1.111
ivh,power_mw,26.3174
ivh,setup_slack_ns,0.049491
ivh,synth_cells,42269
ivh,timed_endpoints,69815
ivh,wire_length_um,517877
ivh_1000,bench_crsp_latency_cycles,3
ivh_1000,bench_cycles,9595
ivh_1000,bench_ingress_latency_cycles,4
ivh_1000,bench_replay_latency_cycles,6
ivh_1000,bench_replay_latency_higher_heads_cycles,76
ivh_1000,bench_snoop_ops_per_cycle,1
ivh_1000,bench_stream_ops_per_cycle,1
ivh_1000,cell_area_um2,8786.75
ivh_1000,core_area_um2,17905.3
ivh_1000,die_area_um2,19085.2
ivh_1000,excepted_endpoints,344
ivh_1000,exceptions,13
ivh_1000,hold_slack_ns,0.005012
ivh_1000,max_delays_ns,1.555
ivh_1000,period_ns,1
ivh_1000,power_mw,28.8535
ivh_1000,setup_slack_ns,0.028495
ivh_1000,synth_cells,42269
ivh_1000,timed_endpoints,69815
ivh_1000,wire_length_um,517877
