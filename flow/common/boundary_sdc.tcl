source $::env(FLOW_DIR)/common/setup.tcl
set corners {slow typical fast}
set ::clock_tree_built 1
layout::open_stage final 0 $corners

foreach corner $corners {
  read_spef -corner $corner $layout::results/final_$corner.spef
}
layout::read_constraints
set_propagated_clock [all_clocks]

# The constraints place their port budgets at the register nearest the
# mean clock arrival of every corner. Written out, they keep that register
# by name and need nothing beyond the netlist.
write_sdc -no_timestamp -digits 4 $::env(BOUNDARY_SDC)
