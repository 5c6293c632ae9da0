source $::env(FLOW_DIR)/common/setup.tcl
layout::open_stage final 0

# Every layer that the slice uses is closed over its whole outline, so the
# top can route over it on M6 and M7 only
write_abstract_lef -bloat_occupied_layers $layout::results/skb_slice.lef
