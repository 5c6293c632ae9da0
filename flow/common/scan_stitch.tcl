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
