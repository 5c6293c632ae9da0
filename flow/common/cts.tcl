source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
layout::open_stage 6_place 1 $repair_corners

# Delay cells are kept for hold repair, as in placement
set_dont_use [get_lib_cells */HB*]

# CLOCK TREE
set detached [layout::detach_macro_clocks $clock_macro_masters $clock_macro_pin]
clock_tree_synthesis -max_skew $clock_max_skew
layout::attach_macro_clocks $detached $clock_macro_buffer $clock_macro_levels
report_cts -out_file $layout::reports/cts.rpt

# SCAN CHAINS BY CLOCK LEAF
layout::restitch_by_clock_leaf $layout::results/chains.tsv

# PORT BUDGETS
set ::clock_tree_built 1
estimate_parasitics -placement
layout::read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists block_clock_candidates]} {
  layout::delay_block_clocks $slice_master clk clk $block_clock_candidates $block_insertion $clock_control_ports
}
if {[info exists clock_mean_columns]} {
  layout::bring_to_mean clk $clock_mean_columns
  layout::read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
layout::report_stage 7_tree $repair_corners

# SETUP REPAIR
# Limits are repaired after setup. Repaired first, they left the setup
# repair to be taken back as a whole at the global routes.
repair_timing -setup -setup_margin $setup_margin
layout::repair_limits

# HOLD REPAIR
unset_dont_use [get_lib_cells */HB*]
set before [layout::instance_count]
repair_timing -hold -hold_margin $hold_margin
puts "hold: [expr {[layout::instance_count] - $before}] cells added"
set_dont_use [get_lib_cells */HB*]

detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
layout::report_stage 7_cts $repair_corners
layout::save_stage 7_cts
