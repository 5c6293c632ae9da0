source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
set ::clock_tree_built 1
layout::open_stage 9_route 0 $repair_corners

# FILLERS
# Plain fillers only, because decap cells beside routed wires can break the
# spacing rules
filler_placement $filler_masters
global_connect
check_placement

# CHECKS
layout::check_supplies
set antennas [check_antennas -report_file $layout::reports/antenna.rpt]
puts "antenna: $antennas nets break the rules"

# The database and the DEF are written before extraction, which drops the
# router's patches
layout::save_stage final

# The netlist leaves the fillers out
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $filler_masters {
      if {[string match $pattern [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $fillers $layout::results/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $layout::platform/rcx_patterns.rules
write_spef $layout::results/final.spef
read_spef $layout::results/final.spef
layout::read_constraints
set_propagated_clock [all_clocks]
layout::report_stage final $repair_corners
