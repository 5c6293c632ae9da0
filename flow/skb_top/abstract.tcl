source $::env(FLOW_DIR)/common/setup.tcl
layout::open_stage final 0

# Every layer that the top uses is closed over its whole outline, since
# the chip has no room to route across it
write_abstract_lef -bloat_occupied_layers $layout::results/skb_top.lef
