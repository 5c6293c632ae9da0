proc layout::check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set inst [lindex $macros $i]
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other [lrange $macros [expr {$i + 1}] end] {
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] \
            && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

proc layout::check_supplies {args} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconnected supply pins, such as [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "supplies: every supply pin is on its net"
}
