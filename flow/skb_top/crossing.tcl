# FREE SITES

# Taps, end caps and cells placed by hand hold sites that a new repeater
# must not take
proc layout::note_placed {} {
  variable free_from
  array unset free_from
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend free_from([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
}

proc layout::spine_rows {top} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $top} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  note_placed
  return [lsort -integer -index 0 -unique $rows]
}

proc layout::take_site {row x width} {
  variable free_from
  lassign $row y row_left row_right
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set x [expr {$row_left + (($x - $row_left) / $site) * $site}]
  if {![info exists free_from($y)]} {
    set free_from($y) {}
  }
  for {set step 0} {$step < 2000} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      if {$candidate < $row_left || $candidate + $width > $row_right} {
        continue
      }
      set clear 1
      foreach span $free_from($y) {
        if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend free_from($y) [list $candidate [expr {$candidate + $width}]]
        return $candidate
      }
    }
  }
  error "no free site near $x in the row at $y"
}

# CROSSING NETS

proc layout::single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each east register's data comes from its west register, perhaps through an
# inverter. The bits are sorted by the height of their west edge pins.
proc layout::crossing_nets {} {
  set crossings {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::east_stage_pattern [$inst getName]]} {
      continue
    }
    set data [$inst findITerm D]
    set source [[driver_of [$data getNet]] getInst]
    if {![string match $::west_stage_pattern [$source getName]]} {
      set source [[driver_of [[single_input $source] getNet]] getInst]
    }
    if {![string match $::west_stage_pattern [$source getName]]} {
      error "[$inst getName] is not fed by a west register"
    }
    set port [lindex [[[$source findITerm D] getNet] getBTerms] 0]
    if {$port eq ""} {
      error "[$source getName] is not fed straight from a port"
    }
    lappend crossings [list [[$port getBBox] yMin] $data]
  }
  return [lsort -integer -index 0 $crossings]
}

# REPEATERS
# The bus crosses the die in the spine, on repeaters fixed at evenly spaced
# places between the two columns. Left to the placer, its nets would run
# straight over the slices, where no repeater can stand. The last net, up
# the east column to the register, is left to repair.
proc layout::place_crossing {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::crossing_buffer]
  set width [$master getWidth]
  set rows [spine_rows [expr {round(($::spine - $::macro_halo) * $dbu) + [[$block getCoreArea] yMin]}]]
  set crossings [crossing_nets]
  set columns [expr {([llength $crossings] + [llength $rows] - 1) / [llength $rows]}]
  set first [expr {$::west_column / 2.0}]
  set last [expr {[[$block getDieArea] xMax] / double($dbu) - $::west_column / 2.0}]
  set stages $::crossing_stages
  set nets {}
  set bit 0
  foreach crossing $crossings {
    set data [lindex $crossing 1]
    set previous [$data getNet]
    $data disconnect
    set row [lindex $rows [expr {$bit % [llength $rows]}]]
    set column [expr {$bit / [llength $rows]}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set centre [expr {$first + $stage * ($last - $first) / ($stages - 1)}]
      set x [expr {round($centre * $dbu) + ($column - $columns / 2) * $width}]
      set name "crossing_${bit}_$stage"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      $buffer setOrient [lindex $row 3]
      $buffer setLocation [take_site $row $x $width] [lindex $row 0]
      $buffer setPlacementStatus FIRM
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $previous
      if {$stage < $stages - 1} {
        lappend nets $name
      }
    }
    $data connect $previous
    incr bit
  }
  set_dont_touch [get_nets $nets]
  puts "crossing: $bit bits on $stages repeaters each, in [llength $rows] spine rows"
}

# BANDS
# The east column's fence is cut into bands, and each second-stage register
# moves with its inverter into the band beside its pin. Its clock comes late
# at the edge of the die, and the port takes most of the period, so the way
# up from the spine is left to the middle cycle.
proc layout::band_column {column band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set group [$block findGroup $column]
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  set members [$group getInsts]

  # Each member takes the height of the pin on its nets, or of the member
  # it is wired to
  set height_of [dict create]
  foreach pass {ports neighbours} {
    foreach inst $members {
      if {[dict exists $height_of $inst]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {D QN A Y} || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {$pass eq "ports"} {
          foreach bterm [[$iterm getNet] getBTerms] {
            set pin [$bterm getBBox]
            dict set height_of $inst [expr {([$pin yMin] + [$pin yMax]) / 2}]
          }
        } else {
          foreach other [[$iterm getNet] getITerms] {
            if {[dict exists $height_of [$other getInst]]} {
              dict set height_of $inst [dict get $height_of [$other getInst]]
            }
          }
        }
      }
    }
  }

  set count [expr {max(1, round(([$box yMax] - [$box yMin]) / ($band * $dbu)))}]
  set step [expr {([$box yMax] - [$box yMin]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set part [odb::dbRegion_create $block ${column}_$i]
    set bottom [expr {[$box yMin] + $i * $step}]
    odb::dbBox_create $part [$box xMin] $bottom [$box xMax] [expr {$i == $count - 1 ? [$box yMax] : $bottom + $step}]
    set bands($i) [odb::dbGroup_create $part ${column}_$i]
  }
  foreach inst $members {
    if {![dict exists $height_of $inst]} {
      error "[$inst getName] in the $column is wired to no pin"
    }
    set i [expr {min($count - 1, max(0, ([dict get $height_of $inst] - [$box yMin]) / $step))}]
    $group removeInst $inst
    $bands($i) addInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "crossing: [llength $members] cells of the $column in $count bands of [format %.1f [expr {$step / double($dbu)}]] um"
}
