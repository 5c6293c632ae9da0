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

# COLUMNS AT THE MEAN

proc layout::register_clock_pins {clock pattern} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match $::scan_flop_pattern [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc layout::mean_early_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock tree cells whose every register matches the pattern
proc layout::pure_branches {all pattern} {
  set pure [dict create]
  set mixed [dict create]
  foreach pin $all {
    set inside [string match $pattern [get_full_name [get_cells -of_objects $pin]]]
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [net_driver_or_null $net]
      if {$driver eq "NULL" || ![is_repeater $driver]} {
        break
      }
      if {$inside} {
        dict set pure [$driver getName] $driver
      } else {
        dict set mixed [$driver getName] 1
      }
      set net [[repeater_input $driver] getNet]
    }
  }
  foreach name [dict keys $mixed] {
    dict unset pure $name
  }
  return $pure
}

proc layout::net_driver_or_null {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The tree builder balances a far column's branch with buffers that only
# add delay, and on the estimated wires it leaves the column later than the
# mean, which costs hold buffers on every input of the column and, through
# them, setup. Such buffers (one load, a buffer or inverter above them,
# every register below them in the column) are taken out while the column stays later than
# the mean by over half of the buffer's delay, at the fast corner.
proc layout::bring_to_mean {clock patterns} {
  set all [register_clock_pins $clock *]
  foreach pattern $patterns {
    set column [register_clock_pins $clock $pattern]
    if {[llength $column] == 0} {
      error "clock: no register matches $pattern"
    }
    set removed 0
    while 1 {
      estimate_parasitics -placement
      set mean [mean_early_arrival $all]
      set gap [expr {[mean_early_arrival $column] - $mean}]
      set best NULL
      set best_length 0
      dict for {name buffer} [pure_branches $all $pattern] {
        set output [[repeater_output $buffer] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        set above [net_driver_or_null [[repeater_input $buffer] getNet]]
        if {[llength $loads] != 1 || $above eq "NULL" || ![is_repeater $above]
            || ![string match BUF* [[$buffer getMaster] getName]]} {
          continue
        }
        lassign [$buffer getLocation] x y
        lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
        set length [expr {abs($x - $load_x) + abs($y - $load_y)}]
        if {$best eq "NULL" || $length < $best_length} {
          set best $buffer
          set best_length $length
          set best_load [lindex $loads 0]
        }
      }
      if {$best eq "NULL"} {
        break
      }
      set name [$best getName]
      set delay [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
      if {$gap <= $delay / 2} {
        break
      }
      set input_net [[repeater_input $best] getNet]
      set output_net [[repeater_output $best] getNet]
      $best_load disconnect
      odb::dbInst_destroy $best
      odb::dbNet_destroy $output_net
      $best_load connect $input_net
      incr removed
      puts [format "clock: %s (%.1f ps) taken out, %s was %.1f ps after the mean" $name $delay $pattern $gap]
    }
    estimate_parasitics -placement
    puts [format "clock: %s %.1f ps from the mean after %d buffers taken out" $pattern \
            [expr {[mean_early_arrival $column] - [mean_early_arrival $all]}] $removed]
  }
}

# Puts a chain of buffers in front of the clock pin of every instance of a
# hardened block, each placed at the cell that drives the pin (the tree's
# leaf) and then legalised. The flat timing of the routed top put a slice's
# port registers 50 ps before the mean clock arrival of the block's port
# registers, because the top balances its tree to its own registers and
# takes the slices' clock pins as plain sinks; the chain adds that delay.
# Instances and nets get distinct plain names: a name shared by a cell and
# a net, or one with escaped brackets, is read back wrongly from SPEF.
proc layout::delay_block_clocks {master pin cell count} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $cell]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set base [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    for {set k 0} {$k < $count} {incr k} {
      set net [$iterm getNet]
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq ""} {
        error "clock: no driver on [$net getName] of [$inst getName]"
      }
      set buffer [odb::dbInst_create $block $buffer_master clock_delay_${base}_$k]
      set inner [odb::dbNet_create $block clknet_delay_${base}_$k]
      $inner setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
      $iterm connect $inner
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  detailed_placement
  puts "clock: $added delay buffers in front of the $master clock pins"
}
