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
  variable branch_registers [dict create]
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
        dict incr branch_registers [$driver getName]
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
# Only a buffer above at least half of the column's registers is taken out.
# On the x16 top, two leaf buffers of one register each were taken out:
# the column's mean did not move, and the two registers came 55 and 38 ps
# before the mean of the port registers at SS in flat timing, against a
# bar of 47.2 ps.
proc layout::bring_to_mean {clock patterns} {
  variable branch_registers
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
        if {2 * [dict get $branch_registers $name] < [llength $column]} {
          continue
        }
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

# BLOCK CLOCK PINS

# Late arrival of the rising edge of a clock at a pin, in one corner of the
# session. The timer's pin properties give only the worst over all corners.
proc layout::clock_arrival {pin clock corner} {
  set scope [expr {[llength [sta::scenes]] > 1 ? [list -scene $corner] : {}}]
  with_output_to_variable text [list report_arrival {*}$scope -digits 3 $pin]
  if {![regexp [format {\(%s \^\) r [-0-9.]+:([-0-9.]+)} $clock] $text -> late]} {
    error "clock: $clock reaches [get_full_name $pin] with no rising arrival at $corner"
  }
  return $late
}

proc layout::mean_late_arrival {pins clock corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $clock $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the standard-cell registers of one clock that a data port
# reaches or that drive one, found from timed paths as the flat timing
# finds them, so that constant inputs in the mode are left out. Ports that
# match a pattern in skip (clocks, resets, scan enable) are not data ports.
proc layout::port_register_clock_pins {clock skip} {
  set data_ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set control 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set control 1
      }
    }
    if {!$control} {
      lappend data_ports $port
    }
  }

  set data_pins {}
  foreach path_end [find_timing_paths -from $data_ports -group_path_count 1000000 -endpoint_path_count 1] {
    lappend data_pins [$path_end pin]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 16 \
      -unique_paths_to_endpoint] {
    lappend data_pins [[[$path_end path] start_path] pin]
  }

  set clock_pins [dict create]
  foreach data_pin $data_pins {
    if {[get_property $data_pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $data_pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} {
        continue
      }
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq $clock} {
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
  }
  if {[dict size $clock_pins] == 0} {
    error "clock: no register of $clock on a port path"
  }
  return [dict values $clock_pins]
}

proc layout::read_insertion {pattern corner} {
  set path [string map [list % $corner] $pattern]
  set file [open $path]
  set figures [dict create {*}[read $file]]
  close $file
  foreach key {registers mean least most} {
    if {![dict exists $figures $key]} {
      error "clock: $path gives no $key"
    }
  }
  return $figures
}

# Instances and nets get distinct plain names: a name shared by a cell and
# a net, or one with escaped brackets, is read back wrongly from SPEF.
proc layout::insert_clock_chain {iterm cells base} {
  set block [ord::get_db_block]
  set buffers {}
  set k 0
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "clock: no cell $cell"
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    set buffer [odb::dbInst_create $block $master clock_delay_${base}_$k]
    set inner [odb::dbNet_create $block clknet_delay_${base}_$k]
    $inner setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $iterm connect $inner
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    incr k
  }
  return $buffers
}

proc layout::remove_clock_chain {iterm buffers} {
  if {[llength $buffers] == 0} {
    return
  }
  set source [[[lindex $buffers 0] findITerm A] getNet]
  $iterm disconnect
  foreach buffer $buffers {
    set inner [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
  }
  $iterm connect $source
}

# The top's tree is balanced to the top's own registers and takes a block's
# clock pin as a plain sink, so the block's registers would come early by
# the block's own insertion delay. Each candidate chain of buffers is put
# at the tree's leaf in front of every block's clock pin and timed on
# estimated wires. A block keeps the candidate (or none) that brings the
# mean arrival at its port registers, the pin's arrival plus the block's
# mean insertion delay to them, nearest to the mean arrival at the top's
# own port registers. The larger miss of SS and FF is compared, because
# the top's tree and the block's scale apart between the corners (a choice
# by SS alone left two slices 15 ps late at FF).
proc layout::delay_block_clocks {master pin clock candidates insertion_pattern skip} {
  variable corner_tags
  set block [ord::get_db_block]
  set corners {slow fast}
  set insertion [dict create]
  foreach corner $corners {
    dict set insertion $corner [read_insertion $insertion_pattern $corner]
  }

  set iterms [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set iterms [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] [$inst findITerm $pin]
    }
  }
  if {[dict size $iterms] == 0} {
    error "clock: no instance of $master"
  }

  estimate_parasitics -placement
  set registers [port_register_clock_pins $clock $skip]
  set target [dict create]
  foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    set figures [dict get $insertion $corner]
    dict set target $corner [mean_late_arrival $registers $clock $corner]
    puts [format "clock: %d port registers of the top at %s, mean arrival %.1f ps" [llength $registers] $tag \
            [dict get $target $corner]]
    puts [format "clock: %s insertion delay to %d port registers at %s: mean %.1f ps, %.1f to %.1f ps" $master \
            [dict get $figures registers] $tag [dict get $figures mean] [dict get $figures least] [dict get $figures most]]
  }

  # Candidates timed in place, every block at once
  set trials [linsert $candidates 0 {}]
  set misses [dict create]
  foreach cells $trials {
    set chains [dict create]
    dict for {base iterm} $iterms {
      dict set chains $base [insert_clock_chain $iterm $cells $base]
    }
    estimate_parasitics -placement
    dict for {base iterm} $iterms {
      set sta_pin [sta::db_to_sta_pin $iterm]
      foreach corner $corners {
        set arrival [clock_arrival $sta_pin $clock $corner]
        dict set misses $base $cells $corner [list $arrival \
          [expr {$arrival + [dict get $insertion $corner mean] - [dict get $target $corner]}]]
      }
      remove_clock_chain $iterm [dict get $chains $base]
    }
  }

  set chosen [dict create]
  dict for {base iterm} $iterms {
    set best {}
    set best_miss 0
    foreach cells $trials {
      lassign [dict get $misses $base $cells slow] slow_arrival slow_miss
      lassign [dict get $misses $base $cells fast] fast_arrival fast_miss
      set miss [expr {max(abs($slow_miss), abs($fast_miss))}]
      puts [format "clock: %s %-44s pin %.1f / %.1f ps, port registers %+.1f / %+.1f ps from the mean at SS / FF" \
              $base [chain_label $cells] $slow_arrival $fast_arrival $slow_miss $fast_miss]
      if {$best eq "" || $miss < $best_miss} {
        set best $cells
        set best_miss $miss
      }
    }
    dict set chosen $base $best
  }

  dict for {base iterm} $iterms {
    insert_clock_chain $iterm [dict get $chosen $base] $base
  }
  detailed_placement
  estimate_parasitics -placement

  # The choice on the legalised buffers
  foreach corner $corners {
    dict set target $corner [mean_late_arrival $registers $clock $corner]
  }
  dict for {base iterm} $iterms {
    set sta_pin [sta::db_to_sta_pin $iterm]
    set line [format "clock: %s takes %s" $base [chain_label [dict get $chosen $base]]]
    foreach corner $corners {
      set arrival [clock_arrival $sta_pin $clock $corner]
      append line [format ", at %s pin %.1f ps, port registers %+.1f ps from the mean" \
                     [dict get $corner_tags $corner] $arrival \
                     [expr {$arrival + [dict get $insertion $corner mean] - [dict get $target $corner]}]]
    }
    puts $line
  }
}

proc layout::chain_label {cells} {
  if {[llength $cells] == 0} {
    return "no buffer"
  }
  return [join $cells " + "]
}
