source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/skb_top/crossing.tcl
source $::env(FLOW_DIR)/skb_top/repeaters.tcl
source $::env(FLOW_DIR)/skb_top/fences.tcl
layout::open_stage 5_scan

# PASS-THROUGH CROSSING
layout::place_crossing
layout::band_column east_column $east_band

# NORTH REPEATERS
layout::place_north_repeaters

# Delay cells are kept for hold repair. As data buffers they cost 100 to
# 300 ps a stage, and timing-driven placement would otherwise pick them.
set_dont_use [get_lib_cells */HB*]

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
set enable_pins [layout::stitch_chains $layout::results/chains.tsv]
layout::buffer_scan_enable $enable_pins

# The top's own chains spread from the west column to the east one, so each
# chain's scan pins move to the north edge above its two ends.
suppress_message PPL 70
set file [open $layout::results/chains.tsv]
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  lassign [split $line \t] chain clock length polarity scan_in scan_out first last
  foreach port [list $scan_in $scan_out] inst [list $first $last] {
    set x [lindex [layout::inst_center [[ord::get_db_block] findInst $inst]] 0]
    layout::move_pin_to $port [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] M5
  }
}
close $file

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so no port meets logic
buffer_ports -inputs -outputs

# The buffers of the pass-through, DMA and register ports join the fences
# of their cells
layout::fence_port_buffers [layout::ports {*}$fenced_port_buses]
layout::hold_port_buffers [layout::ports {*}$held_port_buses]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
layout::repair_limits
repair_timing -setup
layout::drop_fences
detailed_placement
check_placement

# CHECKS
global_connect
layout::check_supplies
layout::check_macros
layout::check_endpoints

# REPORTS
estimate_parasitics -placement
report_design_area > $layout::reports/area.rpt
report_worst_slack -max > $layout::reports/slack.rpt
report_tns >> $layout::reports/slack.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $layout::reports/paths.rpt
report_design_area
layout::save_stage 6_place

# CONGESTION
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $layout::reports/congestion.rpt
