source $::env(FLOW_DIR)/common/setup.tcl
layout::open_netlist
layout::check_endpoints

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $layout::platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

report_design_area
layout::save_stage 1_floorplan
