proc layout::inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc layout::with_centers {insts} {
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[inst_center $inst]]
  }
  return $placed
}

proc layout::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# DOMAINS

proc layout::scan_flops_by_domain {} {
  set block [ord::get_db_block]
  set domain_of [dict create]
  foreach {clock range} $::scan_domains {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
        continue
      }
      if {[dict exists $domain_of $inst] && [dict get $domain_of $inst] ne $clock} {
        error "[$inst getName] is clocked by both [dict get $domain_of $inst] and $clock"
      }
      dict set domain_of $inst $clock
    }
  }
  set flops [dict create]
  foreach {clock range} $::scan_domains {
    dict set flops $clock {}
  }
  set strays {}
  foreach inst [$block getInsts] {
    if {![string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $domain_of $inst]} {
      lappend strays [$inst getName]
      continue
    }
    dict lappend flops [dict get $domain_of $inst] $inst
  }
  if {[llength $strays] > 0} {
    error "[llength $strays] scan flops in no scan domain, such as [lrange $strays 0 4]"
  }
  return $flops
}

# CHAIN ORDER

# A chain runs down the west half of its strip and back up the east half, so
# that both of its ends lie near the scan pins on the north edge.
proc layout::order_strip {insts} {
  set placed [lsort -integer -index 1 [with_centers $insts]]
  set half [expr {[llength $placed] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $down $up] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc layout::split_chains {insts count} {
  set placed [lsort -integer -index 1 [with_centers $insts]]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip {}
    foreach entry [lrange $placed $first $last] {
      lappend strip [lindex $entry 0]
    }
    lappend chains [order_strip $strip]
  }
  return $chains
}

# A synchronizer's first stage must not drive a scan output, or the
# crossing would have a second reader.
proc layout::keep_sync_inside {order} {
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match $::sync_first_stage_pattern [[lindex $order $i] getName]]} {
      break
    }
  }
  if {$i < 0} {
    error "a chain holds only synchronizer first stages"
  }
  if {$i != $last} {
    set moved [lindex $order $i]
    set order [linsert [lreplace $order $i $i] end $moved]
  }
  return $order
}

# SCAN PORTS

proc layout::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc layout::connect_scan_out {port_name source_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  set inversions 0
  set driver [driver_of $net]
  set reader NULL
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "$port_name is driven by logic ([$inst getName]), not by a tie cell"
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set reader [lindex $inputs 0]
    set driver [driver_of [$reader getNet]]
  }
  if {$driver eq "NULL"} {
    error "$port_name has no tie cell behind it"
  }
  set tie [$driver getInst]
  set tie_net [$driver getNet]
  if {$reader eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${port_name}_buffer"]
    $driver disconnect
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    set location [$tie getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
  } else {
    $reader disconnect
    $reader connect $source_net
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  return $inversions
}

# STITCHING

proc layout::stitch_chains {list_file} {
  set block [ord::get_db_block]
  set flops [scan_flops_by_domain]
  set table [open $list_file w]
  puts $table "chain\tclock\tlength\tpolarity\tscan_in\tscan_out\tfirst\tlast"
  set order_file [open [file rootname $list_file].order w]
  set enable_pins {}
  foreach {clock range} $::scan_domains {
    lassign $range first_chain last_chain
    set count [expr {$last_chain - $first_chain + 1}]
    set domain [dict get $flops $clock]
    if {[llength $domain] < $count} {
      error "$clock has [llength $domain] scan flops, fewer than its $count chains"
    }
    set needed [expr {([llength $domain] + $::scan_max_chain - 1) / $::scan_max_chain}]
    if {$needed > $count} {
      error "$clock has [llength $domain] scan flops, which need $needed chains of $::scan_max_chain, not $count"
    }
    set chain $first_chain
    foreach order [split_chains $domain $count] {
      set order [keep_sync_inside $order]
      set scan_in "scan_in\[$chain\]"
      set in_bterm [$block findBTerm $scan_in]
      if {$in_bterm eq "NULL"} {
        error "no port $scan_in"
      }
      set previous [$in_bterm getNet]
      if {[llength [$previous getITerms]] > 0} {
        error "$scan_in already drives logic"
      }
      set position 0
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        lappend enable_pins [$inst findITerm SE]
        set previous [output_net $inst QN]
        puts $order_file "$chain\t$position\t[$inst getName]"
        incr position
      }
      set scan_out "scan_out\[$chain\]"
      set inversions [expr {[llength $order] + [connect_scan_out $scan_out $previous]}]
      set polarity [expr {$inversions % 2 ? "inverting" : "same"}]
      puts $table [join [list $chain $clock [llength $order] $polarity $scan_in $scan_out \
                           [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
      puts "scan: chain $chain ($clock) holds [llength $order] flops, $polarity"
      incr chain
    }
  }
  close $table
  close $order_file

  # A scan input that neither a chain nor a block reads means the chain
  # settings and the RTL's scan ports disagree
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]] && [llength [[$bterm getNet] getITerms]] == 0} {
      error "[$bterm getName] is left out of every chain"
    }
  }
  return $enable_pins
}

# SCAN ENABLE TREE

proc layout::split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

proc layout::buffer_scan_enable {enable_pins} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  foreach iterm [$port_net getITerms] {
    lappend enable_pins $iterm
  }
  set sinks {}
  foreach iterm [lsort -unique $enable_pins] {
    lappend sinks [list $iterm {*}[inst_center [$iterm getInst]]]
  }
  set master [[ord::get_db] findMaster $::scan_enable_buffer]
  set level 0
  set tree_nets {}
  while {[llength $sinks] > $::scan_enable_fanout} {
    set next {}
    set index 0
    foreach cluster [split_sinks $sinks $::scan_enable_fanout] {
      set name "scan_enable_${level}_$index"
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set x 0
      set y 0
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      set x [expr {$x / [llength $cluster]}]
      set y [expr {$y / [llength $cluster]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      lappend tree_nets $name
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set sinks $next
    incr level
  }
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $port_net
  }
  if {[llength $tree_nets] > 0} {
    set_dont_touch [get_nets $tree_nets]
  }
  puts "scan: scan_en tree of $level levels, [llength $tree_nets] buffers"
}

# CHAIN ORDER BY CLOCK LEAF

# The cells of the clock tree above a flop, from the root down, through
# buffers, inverters and clock gates
proc layout::clock_branch {inst} {
  set branch {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $branch] < 64} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    set branch [linsert $branch 0 [$cell getName]]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net NULL
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      break
    }
  }
  return $branch
}

# Flops of one leaf in a path that always takes the nearest one next
proc layout::nearest_path {placed x y} {
  set order {}
  while {[llength $placed] > 0} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $placed]} {incr i} {
      lassign [lindex $placed $i] inst flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $placed $best] inst x y
    lappend order $inst
    set placed [lreplace $placed $best $best]
  }
  return $order
}

proc layout::port_center {port_name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net behind an input port's buffers that reaches the first scan input
proc layout::port_load_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "$port_name reaches [llength $loads] pins at [$net getName]"
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "SI"} {
      return $net
    }
    set output NULL
    foreach iterm [[$load getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "$port_name ends at [[$load getInst] getName]"
    }
    set net [$output getNet]
  }
}

# Once the tree stands, each chain is stitched again in the order of the
# tree: the flops of one leaf in a row, and leaves under one branch next to
# each other. A link between flops of one leaf sees no skew and a link
# between neighbouring leaves only the last branches', where one between
# far leaves carried the derates of both whole branches and got hold
# buffers. Each chain keeps its flops, its last flop and its ports, and so
# its length and polarity, so the placement's netlist still shifts as the
# list says. The chain list is written again in the new order, and the
# flops of each chain are taken from it, so the stage can run again on the
# same placement.
proc layout::restitch_by_clock_leaf {list_file} {
  set block [ord::get_db_block]
  set file [open $list_file]
  set rows [lrange [split [string trim [read $file]] \n] 1 end]
  close $file
  set order_file [file rootname $list_file].order
  set file [open $order_file]
  set members [dict create]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] chain position name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "chain $chain: no flop $name"
    }
    dict lappend members $chain $inst
  }
  close $file

  set table [list [join {chain clock length polarity scan_in scan_out first last} \t]]
  set order_lines {}
  set leaf_links 0
  set links 0
  set old_nets {}
  foreach row $rows {
    lassign [split $row \t] chain clock length polarity scan_in scan_out
    set old [dict get $members $chain]
    if {[llength $old] != $length} {
      error "chain $chain: $length flops listed, [llength $old] in the order"
    }
    set in_net [port_load_net $scan_in]
    set last [lindex $old end]

    # Leaves in the order of the tree
    set leaves [dict create]
    foreach inst $old {
      set key [join [clock_branch $inst] \x01]
      if {$inst eq $last} {
        set last_key $key
      } else {
        dict lappend leaves $key [list $inst {*}[inst_center $inst]]
      }
    }
    set keys [lsort [dict keys $leaves]]

    # The last flop stays last, because the path to the scan output can
    # share cells with logic. The order runs towards its leaf, which goes
    # last.
    set at [lsearch -exact $keys $last_key]
    if {$at >= 0 && $at < [llength $keys] / 2} {
      set keys [lreverse $keys]
      set at [lsearch -exact $keys $last_key]
    }
    if {$at >= 0} {
      set keys [linsert [lreplace $keys $at $at] end $last_key]
    }
    lassign [port_center $scan_in] x y
    set order {}
    foreach key $keys {
      set part [nearest_path [dict get $leaves $key] $x $y]
      lappend order {*}$part
      lassign [inst_center [lindex $part end]] x y
    }
    lappend order $last

    # Stitching
    foreach inst $old {
      set iterm [$inst findITerm SI]
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
    set previous $in_net
    set previous_leaf ""
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set leaf [lindex [clock_branch $inst] end]
      if {$position > 0} {
        incr links
        if {$leaf eq $previous_leaf} {
          incr leaf_links
        }
      }
      set previous_leaf $leaf
      set previous [output_net $inst QN]
      lappend order_lines "$chain\t$position\t[$inst getName]"
      incr position
    }
    lappend table [join [list $chain $clock $length $polarity $scan_in $scan_out \
                           [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
  }
  foreach {name lines} [list $list_file $table $order_file $order_lines] {
    set file [open $name w]
    puts $file [join $lines \n]
    close $file
  }

  # Buffers that served only the old links
  set removed 0
  set nets [lsort -unique $old_nets]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  puts "scan: chains stitched again by clock leaf, $leaf_links of $links links within one leaf,\
        $removed buffers of old links taken out"
}
