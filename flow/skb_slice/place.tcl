source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
layout::open_stage 5_scan

# Delay cells are kept for hold repair. As data buffers they cost 100 to
# 300 ps a stage, and timing-driven placement would otherwise pick them.
set_dont_use [get_lib_cells */HB*]

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
set enable_pins [layout::stitch_chains $layout::results/chains.tsv]
layout::buffer_scan_enable $enable_pins

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so no port meets logic
buffer_ports -inputs -outputs

# The output buffers drive the top's wires across the slice to its
# repeaters, 25 to 30 fF. Hold repair sized some of them into delay cells
# that may drive 23 fF, so they stay as they are, and hold cells go in
# front of them.
set output_buffers 0
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr output_buffers
    }
  }
}
puts "ports: $output_buffers output buffers kept from sizing"

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
layout::repair_limits
repair_timing -setup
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
