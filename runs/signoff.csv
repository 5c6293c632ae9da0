name,figure,value
skb_slice,bench_cycles,3750
skb_slice,bench_lanes,8
skb_slice,bench_sum_beats,1024
skb_slice,bench_window_cycles,2059
skb_slice,cell_area_um2,6088.32
skb_slice,core_area_um2,22730.8
skb_slice,die_area_um2,23433
skb_slice,excepted_endpoints,0
skb_slice,exceptions,2
skb_slice,hold_slack_ns,0.000516
skb_slice,period_ns,0.943
skb_slice,power_mw,61.2774
skb_slice,setup_slack_ns,0.00561
skb_slice,synth_cells,29765
skb_slice,timed_endpoints,44012
skb_slice,wire_length_um,270198
