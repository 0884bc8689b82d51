name,figure,value
ers_slice,bench_egress_gbps,409.6
ers_slice,bench_forward_latency_cycles,3
ers_slice,bench_replay_latency_cycles,7
ers_slice,bench_timeout_replay_cycles,6
ers_slice,cell_area_um2,9397.76
ers_slice,core_area_um2,61875.6
ers_slice,die_area_um2,64174.4
ers_slice,excepted_endpoints,154
ers_slice,exceptions,8
ers_slice,hold_slack_ns,0.003209
ers_slice,max_delays_ns,1.25
ers_slice,period_ns,1.25
ers_slice,power_mw,162.438
ers_slice,setup_slack_ns,0.015769
ers_slice,synth_cells,53690
ers_slice,timed_endpoints,60504
ers_slice,wire_length_um,753677
