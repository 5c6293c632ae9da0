source $::env(FLOW_DIR)/common/setup.tcl
layout::open_stage 6_place

# The view is an estimate from ideal clocks and placement wires, good enough
# to place and time the top until the slice is routed.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $layout::results/skb_slice.lef
write_timing_model -library_name skb_slice $layout::results/skb_slice.lib
