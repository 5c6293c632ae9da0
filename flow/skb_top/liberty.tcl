source $::env(FLOW_DIR)/common/setup.tcl
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
layout::open_stage final 0 [list $corner]

read_spef $layout::results/final.spef
layout::read_constraints
set_propagated_clock [all_clocks]
write_timing_model -library_name skb_top_$corner -cell_name skb_top $layout::results/skb_top_$corner.lib
