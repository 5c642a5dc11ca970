name,figure,value
ivh,bench_crsp_latency_cycles,3
ivh,bench_cycles,9590
ivh,bench_ingress_latency_cycles,4
ivh,bench_replay_latency_cycles,6
ivh,bench_snoop_ops_per_cycle,1
ivh,bench_stream_ops_per_cycle,1
ivh,cell_area_um2,8841.05
ivh,core_area_um2,17905.3
ivh,die_area_um2,19085.2
ivh,excepted_endpoints,346
ivh,exceptions,13
ivh,hold_slack_ns,0.005041
ivh,max_delays_ns,1.555
ivh,period_ns,1.111
ivh,power_mw,26.1194
ivh,setup_slack_ns,0.020849
ivh,synth_cells,42068
ivh,timed_endpoints,69662
ivh,wire_length_um,505548
