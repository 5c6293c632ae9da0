# MACRO CLOCK PINS

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, which costs hold buffers at every macro input.
# Their clock pins are taken off before the tree is built and hung on the
# register tree afterwards.
proc layout::detach_macro_clocks {masters pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin is not connected"
    }
    $iterm disconnect
    lappend detached [list $iterm [$net getName]]
  }
  if {[llength $detached] == 0} {
    error "no instance of $masters to take off the clock"
  }
  puts "clock: [llength $detached] macro clock pins taken off the clock"
  return $detached
}

proc layout::is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc layout::repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks the tree from the net of the clock port through buffers and
# inverters and returns the nets of true polarity that reach register
# clock pins. Clock gates end the walk, so gated branches are left out.
proc layout::register_leaf_nets {root_net} {
  set leaves {}
  set queue [list [list $root_net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [repeater_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set flip [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
          lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc layout::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc layout::repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# Each macro gets a buffer of its own beside the leaf driver nearest to its
# clock pin, fed from that driver's input or from a net the given number of
# levels above it. Its 25 fF and the wire to it stay off the registers'
# leaf, and a higher tap clocks the macro earlier, which eases hold at its
# inputs.
proc layout::attach_macro_clocks {detached buffer_master levels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "no cell $buffer_master"
  }
  set leaves {}
  set index 0
  foreach entry $detached {
    lassign $entry iterm root
    set root_net [$block findNet $root]
    if {$root_net eq "NULL"} {
      error "clock net $root is gone after the tree was built"
    }
    if {![dict exists $leaves $root]} {
      set found {}
      foreach net [register_leaf_nets $root_net] {
        set driver [net_driver $net]
        if {[is_repeater $driver]} {
          set box [$driver getBBox]
          lappend found [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $found] == 0} {
        error "the tree of $root has no buffered leaf"
      }
      dict set leaves $root $found
    }

    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
      lassign $leaf driver leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }

    set tap [[repeater_input $best] getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set driver [net_driver $tap]
      if {![is_repeater $driver]} {
        break
      }
      set tap [[repeater_input $driver] getNet]
    }

    set name "macro_clock_$index"
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set location [$best getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s/%s fed beside %s, %.1f um from its pin" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr index
  }
}
