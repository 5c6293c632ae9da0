namespace eval layout {
  variable platform $::env(PLATFORM_DIR)
  variable results $::env(RESULTS)
  variable reports $::env(RESULTS)/reports
  variable corner_tags {slow SS typical TT fast FF}
}

file mkdir $layout::reports
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl

# LIBRARIES

# A session with several corners names each one. The SRAM macros have a
# typical view only, which serves every corner.
proc layout::read_views {{corners slow}} {
  variable platform
  variable corner_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }

  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set tag [dict get $corner_tags $corner]
    foreach flavor {RVT LVT SLVT} {
      foreach family {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
        set name [string map [list % ${flavor}_${tag}_nldm] $family]
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_$name
      }
    }
    foreach lib $::block_libs {
      read_liberty {*}$scope [string map [list % $corner] $lib]
    }
  }
}

proc layout::read_dont_use {} {
  set file [open $::env(DONT_USE)]
  set cells {}
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend cells $line
    }
  }
  close $file
  if {[llength $cells] == 0} {
    error "don't-use list $::env(DONT_USE) is empty"
  }
  set_dont_use $cells
}

proc layout::set_parasitics {} {
  variable platform
  source $platform/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the grid
  # analysis. These are the values of the kit's extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # The platform prices clock wires at 51 ohm/um, but the tree is routed
  # on M4 and M5, where M5 has 19
  set_wire_rc -clock -layer M5
}

# CONSTRAINTS

# Every object query made while the SDC is read must find something. A
# pattern that finds nothing would silently drop a constraint, so each
# pattern is tried alone and the stage fails on the first empty one.
proc layout::checked_query {command args} {
  variable unmatched
  set options {}
  set patterns {}
  set takes_value {-of_objects -filter -hsc}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {[lsearch -exact $takes_value $word] >= 0} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns $word
    }
  }
  set found [::layout::query_$command {*}$args]
  if {[lsearch -exact $options -quiet] >= 0} {
    return $found
  }
  if {[llength $patterns] == 0} {
    if {$found eq ""} {
      lappend unmatched "$command $args"
    }
    return $found
  }
  foreach pattern [concat {*}$patterns] {
    if {[::layout::query_$command {*}$options $pattern] eq ""} {
      lappend unmatched "$command $pattern"
    }
  }
  return $found
}

proc layout::read_constraints {} {
  variable unmatched
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::layout::query_$command
    interp alias {} ::$command {} ::layout::checked_query $command
  }
  set unmatched {}
  set status [catch {read_sdc $::env(SDC)} message]
  foreach command $queries {
    interp alias {} ::$command {}
    rename ::layout::query_$command ::$command
  }
  if {$status} {
    error "reading $::env(SDC): $message"
  }
  if {[llength $unmatched] > 0} {
    error "constraints that match nothing: [join $unmatched {; }]"
  }
}

proc layout::check_endpoints {} {
  variable reports
  set report $reports/unconstrained.rpt
  check_setup -unconstrained_endpoints -no_clock -verbose > $report
  set file [open $report]
  set findings [regexp -all -inline -line {^Warning: There (?:is|are) .*$} [read $file]]
  close $file
  if {[llength $findings] > 0} {
    error "[join $findings { }] See $report."
  }
}

# REPAIR

# The scan enable is held constant in both modes, so repair would leave the
# nets behind it alone, while sign-off holds them to the slew limit like any
# other net. Its case analysis and the lock on its buffer tree are lifted
# while the limits are repaired.
proc layout::repair_limits {} {
  set tree [get_nets -quiet scan_enable_*]
  unset_case_analysis [get_ports scan_en]
  if {[llength $tree] > 0} {
    unset_dont_touch $tree
  }
  repair_design
  set tree [get_nets -quiet scan_enable_*]
  if {[llength $tree] > 0} {
    set_dont_touch $tree
  }
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# STAGES

# The layout tool's own settings stay with the tool's make include
proc layout::tool_settings {} {
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
  }
}

proc layout::open_netlist {} {
  read_views
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  tool_settings
  read_dont_use
  read_constraints
  set_parasitics
}

# Behind the clock tree, port budgets count from the tree's mean arrival,
# so the constraints are read once the clocks are propagated and the wires
# estimated.
proc layout::open_stage {stage {constraints 1} {corners slow}} {
  variable results
  read_views $corners
  read_db $results/$stage.odb
  tool_settings
  read_dont_use
  set_parasitics
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {$constraints} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      estimate_parasitics -placement
    }
    read_constraints
  }
}

proc layout::save_stage {stage} {
  variable results
  write_db $results/$stage.odb
  write_def $results/$stage.def
}
