source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/reports.tcl
set ::clock_tree_built 1
layout::open_stage 7_cts 1 $repair_corners
set_dont_use [get_lib_cells */HB*]

# GLOBAL ROUTE
# Overflow stops the stage, and the congestion report is written only then
file delete $layout::reports/congestion.rpt
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $layout::reports/congestion.rpt -verbose

# Port budgets follow the tree as the routes load it
estimate_parasitics -global_routing
layout::read_constraints
set_propagated_clock [all_clocks]
layout::report_stage 8_routes $repair_corners

# REPAIR
repair_timing -setup -setup_margin $setup_margin
layout::repair_limits
unset_dont_use [get_lib_cells */HB*]
set before [layout::instance_count]
repair_timing -hold -hold_margin $hold_margin
puts "hold: [expr {[layout::instance_count] - $before}] cells added"
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement

# ROUTE AGAIN
global_route -congestion_report_file $layout::reports/congestion.rpt -verbose

# REPORTS
estimate_parasitics -global_routing
layout::report_stage 8_groute $repair_corners
layout::save_stage 8_groute
