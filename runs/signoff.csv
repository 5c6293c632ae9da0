name,figure,value
skb_slice,bench_cycles,3750
skb_slice,bench_lanes,8
skb_slice,bench_sum_beats,1024
skb_slice,bench_window_cycles,2059
skb_slice,cell_area_um2,5895.51
skb_slice,core_area_um2,22730.8
skb_slice,die_area_um2,23433
skb_slice,excepted_endpoints,0
skb_slice,exceptions,2
skb_slice,hold_slack_ns,0.007417
skb_slice,period_ns,0.943
skb_slice,power_mw,60.9749
skb_slice,setup_slack_ns,0.013086
skb_slice,synth_cells,29590
skb_slice,timed_endpoints,43904
skb_slice,wire_length_um,296438
skb_top,bench_cycles,3750
skb_top,bench_lanes,8
skb_top,bench_sum_beats,1024
skb_top,bench_window_cycles,2059
skb_top,cell_area_um2,8286.12
skb_top,core_area_um2,131374
skb_top,die_area_um2,134220
skb_top,excepted_endpoints,300
skb_top,exceptions,14
skb_top,hold_slack_ns,0.008012
skb_top,max_delays_ns,5.943
skb_top,period_ns,0.943
skb_top,power_mw,271.413
skb_top,setup_slack_ns,0.015104
skb_top,sum_rate,0.994658
skb_top,synth_cells,33054
skb_top,timed_endpoints,52260
skb_top,wire_length_um,1.31009e+06
