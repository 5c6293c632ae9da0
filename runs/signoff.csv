name,figure,value
skb_slice,bench_cycles,3765
skb_slice,bench_lanes,8
skb_slice,bench_sum_beats,1024
skb_slice,bench_window_cycles,2047
skb_slice,cell_area_um2,5947.15
skb_slice,core_area_um2,22730.8
skb_slice,die_area_um2,23433
skb_slice,excepted_endpoints,0
skb_slice,exceptions,2
skb_slice,hold_slack_ns,0.006477
skb_slice,period_ns,0.943
skb_slice,power_mw,61.0339
skb_slice,setup_slack_ns,0.012346
skb_slice,synth_cells,29963
skb_slice,timed_endpoints,43904
skb_slice,wire_length_um,294766
skb_top,bench_cycles,3765
skb_top,bench_lanes,8
skb_top,bench_sum_beats,1024
skb_top,bench_window_cycles,2047
skb_top,cell_area_um2,8700.34
skb_top,core_area_um2,131374
skb_top,die_area_um2,134220
skb_top,excepted_endpoints,300
skb_top,exceptions,14
skb_top,hold_slack_ns,0.007211
skb_top,max_delays_ns,5.943
skb_top,period_ns,0.943
skb_top,power_mw,272.667
skb_top,setup_slack_ns,0.010993
skb_top,sum_rate,1.00049
skb_top,synth_cells,34759
skb_top,timed_endpoints,53064
skb_top,wire_length_um,1.33535e+06
