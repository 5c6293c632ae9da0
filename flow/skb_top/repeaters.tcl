# STRIP ROWS

# Rows that cross a vertical strip, cut to it, highest first
proc layout::strip_rows {left right} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_left [expr {max([$box xMin], $left)}]
    set row_right [expr {min([$box xMax], $right)}]
    if {$row_right - $row_left > ($right - $left) / 2} {
      lappend rows [list [$box yMin] $row_left $row_right [$row getOrient]]
    }
  }
  note_placed
  return [lsort -integer -decreasing -index 0 -unique $rows]
}

# North signal pins of a slice, without its clock and scan pins. The
# slice's outputs come first, farthest from the given x first, and its
# inputs after them, nearest first.
proc layout::north_pins {slice x} {
  set middle [expr {([[$slice getBBox] yMin] + [[$slice getBBox] yMax]) / 2}]
  set outputs {}
  set inputs {}
  foreach iterm [$slice getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"
        || [regexp {^(clk|scan_)} $name]} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] < $middle} {
      continue
    }
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    if {[$iterm isOutputSignal]} {
      lappend outputs [list $distance $iterm]
    } else {
      lappend inputs [list $distance $iterm]
    }
  }
  set sorted {}
  foreach pin [concat [lsort -integer -decreasing -index 0 $outputs] [lsort -integer -index 0 $inputs]] {
    lappend sorted [lindex $pin 1]
  }
  return $sorted
}

# REPEATERS

# Puts a new repeater in the given slot of a strip, a number of places
# from its top
proc layout::put_repeater {name master rows place} {
  set columns $::repeater_columns
  set index [expr {($place / $columns) * $::repeater_row_step}]
  if {$index >= [llength $rows]} {
    error "the strip of $name has no row left for it"
  }
  lassign [lindex $rows $index] y row_left row_right orient
  set width [$master getWidth]
  set x [expr {$row_left + ($place % $columns + 0.5) * ($row_right - $row_left) / $columns - $width / 2}]
  set buffer [odb::dbInst_create [ord::get_db_block] $master "${name}_buffer"]
  $buffer setOrient $orient
  $buffer setLocation [take_site [lindex $rows $index] [expr {round($x)}] $width] $y
  $buffer setPlacementStatus FIRM
  return $buffer
}

# Every north pin of a slice gets a repeater, fixed before placement, on
# the way to the control column: for slices 0 and 3 in the plain channel
# beside them, for slices 1 and 2 in a strip of the column along their
# edge. The slice's own output drivers then see only the wire over their
# slice, and no later step may buffer these nets. Left to repair, their
# buffers fell over a slice and were moved to the nearest free rows, often
# in the spine.
# The repeaters fill every other row from the top down in a few columns,
# so the routes spread over a band of M6 tracks as tall as the stack of
# repeaters. The slice's outputs take the top rows, the farthest pin the
# highest, because their drivers inside the slice are small and each of
# their wires is as long as the way across plus the way down.
# The outputs of slices 0 and 3 get a second repeater lower in their
# channel, below the inputs. Their strong wires then cross slices 1 and 2
# below the top band, which the weak wires of those slices' own outputs
# need. Their inputs get a second repeater at the column's edge, so no
# driver in the column reaches over a slice.
proc layout::place_north_repeaters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round($::repeater_strip * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      regexp $::slice_index_pattern [$inst getName] -> k
      set slice($k) $inst
    }
  }

  set nets {}
  set drivers {}
  foreach {k neighbour} {0 1 1 2 2 1 3 2} {
    set own [$slice($k) getBBox]
    set next [$slice($neighbour) getBBox]
    if {$k < $neighbour} {
      set left [$own xMax]
      set right [expr {min([$next xMin], $left + $strip)}]
    } else {
      set right [$own xMin]
      set left [expr {max([$next xMax], $right - $strip)}]
    }
    set channel [expr {$k == 0 || $k == 3}]
    set feeding {}
    set master [[ord::get_db] findMaster [expr {$channel ? $::channel_repeater : $::column_repeater}]]
    set rows [strip_rows $left $right]
    set placed 0
    set fed 0
    set crossing {}
    foreach iterm [north_pins $slice($k) [expr {($left + $right) / 2}]] {
      set name "slice_${k}_north_$placed"
      set buffer [put_repeater $name $master $rows $placed]
      set outer [$iterm getNet]
      set inner [odb::dbNet_create $block $name]
      $iterm disconnect
      $iterm connect $inner
      if {[$iterm isInputSignal]} {
        lappend drivers $outer
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
        if {$channel} {
          lappend feeding $buffer
        }
      } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $outer
        if {$channel} {
          lappend crossing $buffer
        }
      }
      lappend nets $inner $outer
      incr placed
    }

    set low 0
    foreach buffer $crossing {
      set output [$buffer findITerm Y]
      set outer [$output getNet]
      set name "slice_${k}_crossing_$low"
      set second [put_repeater $name $master $rows [expr {$placed + $low}]]
      set middle [odb::dbNet_create $block $name]
      $output disconnect
      $output connect $middle
      [$second findITerm A] connect $middle
      [$second findITerm Y] connect $outer
      lappend nets $middle
      incr low
    }

    # Inputs of slices 0 and 3 get a second repeater in the column's strip
    # along the next slice, after that slice's own
    if {$channel} {
      set own_edge [expr {$k < $neighbour ? [$next xMax] : [$next xMin]}]
      set column_rows [strip_rows [expr {$k < $neighbour ? $own_edge : $own_edge - $strip}] \
                         [expr {$k < $neighbour ? $own_edge + $strip : $own_edge}]]
      set start [llength [north_pins $slice($neighbour) 0]]
      foreach buffer $feeding {
        set input [$buffer findITerm A]
        set outer [$input getNet]
        set name "slice_${k}_feed_$fed"
        set first [put_repeater $name $master $column_rows [expr {$start + $fed}]]
        set middle [odb::dbNet_create $block $name]
        $input disconnect
        [$first findITerm A] connect $outer
        [$first findITerm Y] connect $middle
        $input connect $middle
        lappend nets $middle
        incr fed
      }
    }
    puts "repeaters: $placed for the north pins of slice $k, $low second ones on its outputs, $fed on its inputs"
  }

  # The column's drivers of the slices' inputs reach repeaters at both edges
  # of the column, four of them for the shared refetch lines, so each driver
  # that is a plain inverter or buffer is made strong. No later step sizes
  # the driver of a net that may not be buffered.
  set sized 0
  foreach net [lsort -unique $drivers] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach {pattern strong} [list {^INV} $::north_driver_inverter {^BUF} $::north_driver_buffer] {
        if {[regexp $pattern [[$inst getMaster] getName]]} {
          $inst swapMaster [[ord::get_db] findMaster $strong]
          incr sized
        }
      }
    }
  }
  puts "repeaters: $sized drivers of slice inputs made strong"

  foreach net $nets {
    $net setDoNotTouch 1
  }
}
