source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/reports.tcl
set ::clock_tree_built 1
layout::open_stage 9_route 0 $repair_corners

# TIMING ON EXTRACTED WIRES
# The repairs before detailed routing time the tree on estimated wires,
# which put the long branch to the west column about 35 ps later against
# the reference register at FF than extraction does. Hold padding on the
# pass-through inputs then costs setup at SS, so the routed top is timed
# again on its extracted wires and repaired here.
#
# The router's own extraction gave single nets up to 30% more or less
# capacitance than OpenROAD's extractor, which sign-off uses, and a repaired
# path met here and missed at sign-off by 33 ps. So the layout is written as
# DEF and extracted by OpenROAD as sign-off does it.
proc layout::time_extracted {name} {
  variable results
  write_def $results/$name.def
  set ::env(EXTRACT_DEF) $results/$name.def
  set ::env(EXTRACT_SPEF) $results/$name.spef
  exec openroad -no_init -no_splash -exit $::env(FLOW_DIR)/common/extract_def.tcl > $results/logs/extract_$name.log 2>@1
  read_spef $results/$name.spef
  read_constraints
  set_propagated_clock [all_clocks]
}

layout::time_extracted 10_extracted
layout::report_stage 10_extracted $repair_corners

# SURPLUS HOLD CELLS
# Hold repair can size a port's own buffer to a delay cell, and taking that
# out would leave the port on logic. The supply pins are left out, because
# the supply nets have ports too and would put every cell at a port.
proc layout::at_port {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# Each end that misses the setup margin at the slow corner loses delay
# cells of its path, the slowest first, as long as its hold slack at the
# fast corner stays above the hold margin and a guard for the new wire. A
# cell that also serves other ends can leave them short, and the hold repair
# below mends those.
proc layout::surplus_hold_cells {setup_margin hold_margin guard} {
  set surplus {}
  set ends [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
              -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set hold [find_timing_paths -path_delay min -scenes fast -to [get_property $end endpoint]]
    if {$hold eq ""} {
      continue
    }
    set spare [expr {[get_property $hold slack] - $hold_margin - $guard}]

    set cells {}
    set input_arrival {}
    foreach point [get_property $hold points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || ![string match HB* [get_property $inst ref_name]] || [at_port $inst]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set input_arrival [get_property $point arrival]
      } elseif {$input_arrival ne ""} {
        lappend cells [list [get_full_name $inst] [expr {[get_property $point arrival] - $input_arrival}]]
      }
    }

    foreach cell [lsort -real -decreasing -index 1 $cells] {
      lassign $cell name delay
      if {$delay <= $spare && [lsearch -exact $surplus $name] < 0} {
        lappend surplus $name
        set spare [expr {$spare - $delay}]
      }
    }
  }
  return $surplus
}

# SLEW ON EXTRACTED WIRES
# The slices' north nets are kept from repair until they are routed. Once
# extracted, the longest of slice 3's outputs to the DMA link came within a
# few picoseconds of the cells' 320 ps slew limit at SS, and one passed it
# (325 ps). Nets kept from repair whose loads see more than the given slew
# are freed, and repair_design then buffers them with the rest.
proc layout::free_slow_nets {slew} {
  set freed {}
  foreach net [get_nets *] {
    if {![[sta::sta_to_db_net $net] isDoNotTouch]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$worst > $slew} {
        lappend freed $net
        puts [format "eco: %s freed, %.1f ps at %s" [get_full_name $net] $worst [get_full_name $pin]]
        break
      }
    }
  }
  if {[llength $freed] > 0} {
    unset_dont_touch $freed
  }
  return [llength $freed]
}

# REPAIR
set before [layout::instance_count]
global_route -start_incremental
layout::free_slow_nets $eco_slew_free
repair_design -slew_margin $eco_slew_margin
set surplus [layout::surplus_hold_cells $eco_setup_margin $eco_hold_margin $eco_hold_guard]
puts "eco: [llength $surplus] surplus hold cells taken out"

# An empty list would take out every buffer, the clock tree's too
if {[llength $surplus] > 0} {
  set cells [get_cells $surplus]
  if {[llength $cells] != [llength $surplus]} {
    error "eco: [llength $surplus] surplus hold cells named, [llength $cells] found"
  }
  remove_buffers $cells
}

set_dont_use [get_lib_cells */HB*]
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $layout::reports/eco_congestion.rpt
puts "eco: [expr {[layout::instance_count] - $before}] cells added"

# ROUTE AGAIN
lassign [split $signal_layers -] bottom_layer top_layer
proc layout::route_again {report} {
  upvar bottom_layer bottom_layer top_layer top_layer
  detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set file [open $report]
  puts "route: [regexp -all -line {^violation type:} [read $file]] markers left"
  close $file
}
layout::route_again $layout::reports/eco_drc.rpt

# SECOND ROUND
# The repaired nets were timed on estimated wires. They are extracted once
# more, and what misses a margin then is repaired and routed again.
layout::time_extracted 11_extracted
layout::report_stage 11_extracted $repair_corners
set before [layout::instance_count]
global_route -start_incremental
layout::free_slow_nets $eco_slew_free
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $layout::reports/eco2_congestion.rpt
puts "eco: [expr {[layout::instance_count] - $before}] cells added in the second round"
layout::route_again $layout::reports/eco2_drc.rpt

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

# REPORTS
layout::time_extracted final
layout::report_stage final $repair_corners
