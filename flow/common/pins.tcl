proc layout::bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  set ports {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
  return $ports
}

proc layout::ports {args} {
  set ports {}
  foreach name $args {
    lappend ports {*}[bus $name]
  }
  return $ports
}

proc layout::tracks {layer} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# Pins stay off the tracks of a vertical layer that its supply straps cover.
# The grid cuts a strap short below such a pin, and the pin can then be
# reached only by jogs on the layer below, which crowd the die edge.
proc layout::keep_pins_off_straps {layer offset pitch width clearance} {
  variable used_tracks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set left [[$block getCoreArea] xMin]
  set step [expr {$pitch / 2.0}]
  set kept 0
  foreach track [tracks $layer] {
    set position [expr {($track - $left) / double($dbu) - $offset}]
    set nearest [expr {round($position / $step) * $step}]
    if {abs($position - $nearest) < $width / 2 + $clearance} {
      set used_tracks($layer,top,$track) 1
      set used_tracks($layer,bottom,$track) 1
      incr kept
    }
  }
  puts "pins: $kept tracks of $layer kept free over the supply straps"
}

# Spreads the ports evenly over a stretch of one edge, in the order given,
# taking the layers in turn and the nearest free track of each that keeps
# the order.
proc layout::place_pin_row {ports edge from to layers} {
  variable used_tracks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  suppress_message PPL 70
  set step [expr {($to - $from) / double($count)}]
  set last -1
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set want [expr {round(($from + ($i + 0.5) * $step) * $dbu)}]
    set best {}
    foreach track [tracks $layer] {
      if {[info exists used_tracks($layer,$edge,$track)] || $track <= $last} {
        continue
      }
      if {$best eq "" || abs($track - $want) < abs($best - $want)} {
        set best $track
      }
    }
    if {$best eq ""} {
      error "no free track of $layer left for [lindex $ports $i] on the $edge edge"
    }
    set used_tracks($layer,$edge,$best) 1
    set last $best
    set along [expr {$best / double($dbu)}]
    switch $edge {
      bottom { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      top    { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      left   { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      right  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
  }
}

proc layout::check_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] ports have no place, such as [lrange $loose 0 9]"
  }
}

# Moves a port to the free track of its layer nearest to x on the top edge
proc layout::move_pin_to {port x layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $port} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer && [$box yMax] == [$die yMax]} {
          lappend taken [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set want [expr {round($x * $dbu)}]
  set best {}
  foreach track [tracks $layer] {
    set clear 1
    foreach span $taken {
      if {$track > [lindex $span 0] - 48 && $track < [lindex $span 1] + 48} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($track - $want) < abs($best - $want))} {
      set best $track
    }
  }
  place_pin -pin_name $port -layer $layer -location [list [expr {$best / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -force_to_die_boundary
}
