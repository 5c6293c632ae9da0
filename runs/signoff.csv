name,figure,value
skb_slice,bench_cycles,3659
skb_slice,bench_lanes,8
skb_slice,bench_sum_beats,1024
skb_slice,bench_window_cycles,2047
skb_slice,cell_area_um2,5894.66
skb_slice,core_area_um2,22730.8
skb_slice,die_area_um2,23433
skb_slice,excepted_endpoints,0
skb_slice,exceptions,2
skb_slice,hold_slack_ns,0.006869
skb_slice,period_ns,0.943
skb_slice,power_mw,61.1049
skb_slice,setup_slack_ns,0.010259
skb_slice,synth_cells,29703
skb_slice,timed_endpoints,43904
skb_slice,wire_length_um,293632
skb_slice_x16,bench_cycles,2652
skb_slice_x16,bench_lanes,16
skb_slice_x16,bench_sum_beats,1024
skb_slice_x16,bench_window_cycles,1030
skb_slice_x16,cell_area_um2,6350.84
skb_slice_x16,core_area_um2,23441.1
skb_slice_x16,die_area_um2,24150.3
skb_slice_x16,excepted_endpoints,0
skb_slice_x16,exceptions,2
skb_slice_x16,hold_slack_ns,0.006239
skb_slice_x16,period_ns,0.943
skb_slice_x16,power_mw,62.7543
skb_slice_x16,setup_slack_ns,0.018472
skb_slice_x16,synth_cells,32464
skb_slice_x16,timed_endpoints,45556
skb_slice_x16,wire_length_um,305239
skb_top,bench_cycles,3659
skb_top,bench_lanes,8
skb_top,bench_sum_beats,1024
skb_top,bench_window_cycles,2047
skb_top,cell_area_um2,8670.96
skb_top,core_area_um2,131374
skb_top,die_area_um2,134220
skb_top,excepted_endpoints,304
skb_top,exceptions,16
skb_top,hold_slack_ns,0.007428
skb_top,max_delays_ns,5.943
skb_top,period_ns,0.943
skb_top,power_mw,272.953
skb_top,setup_slack_ns,0.036362
skb_top,sum_rate,1.00049
skb_top,synth_cells,34686
skb_top,timed_endpoints,53104
skb_top,wire_length_um,1.33087e+06
skb_top_x16,bench_cycles,2652
skb_top_x16,bench_lanes,16
skb_top_x16,bench_sum_beats,1024
skb_top_x16,bench_window_cycles,1030
skb_top_x16,cell_area_um2,8445.23
skb_top_x16,core_area_um2,134725
skb_top_x16,die_area_um2,137630
skb_top_x16,excepted_endpoints,304
skb_top_x16,exceptions,16
skb_top_x16,hold_slack_ns,0.007335
skb_top_x16,lanes,16
skb_top_x16,max_delays_ns,5.943
skb_top_x16,period_ns,0.943
skb_top_x16,power_mw,280.56
skb_top_x16,setup_slack_ns,0.012721
skb_top_x16,sum_rate,0.994175
skb_top_x16,synth_cells,34778
skb_top_x16,timed_endpoints,53104
skb_top_x16,wire_length_um,1.35385e+06
