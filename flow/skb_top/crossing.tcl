# SPINE SITES

proc layout::spine_rows {top} {
  variable free_from
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $top} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  set rows [lsort -integer -index 0 -unique $rows]

  # Taps and end caps already hold some sites
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      if {[$box yMax] <= $top} {
        lappend free_from([$box yMin]) [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $rows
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
# straight over the slices, where no repeater can stand.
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
      lappend nets $name
    }
    $data connect $previous
    incr bit
  }
  set_dont_touch [get_nets $nets]
  puts "crossing: $bit bits on $stages repeaters each, in [llength $rows] spine rows"
}
