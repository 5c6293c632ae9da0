source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
layout::open_stage 8_groute 1 $repair_corners
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $layout::reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set file [open $layout::reports/route_drc.rpt]
puts "route: [regexp -all -line {^violation type:} [read $file]] markers left"
close $file

layout::save_stage 9_route
