source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
layout::open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# SLICES
# West to east: pass-through column, slice 0, channel, slice 1, control
# column, slice 2, channel, slice 3, pass-through column. All four stand R0 on
# the spine, flush with the core top so that no short rows lie above them.
set slices [instances_of $slice_master]
if {[llength $slices] != 4} {
  error "expected 4 instances of $slice_master, found [llength $slices]"
}
set master [[lindex $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
set slice_y [expr {$core_bottom + $spine}]
set gaps [list $west_column $channel $control_column $channel]
set x 0
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$x + [lindex $gaps $k]}]
  set slice_x($k) $x
  set x [expr {$x + $slice_width}]
}
for {set k 1} {$k < 4} {incr k} {
  set steps [expr {($slice_x($k) - $slice_x(0)) / $slice_x_step}]
  if {abs($steps - round($steps)) > 0.001} {
    error "slice $k stands [expr {$slice_x($k) - $slice_x(0)}] um from slice 0, not a multiple of $slice_x_step um"
  }
}
if {abs($slice_y + $slice_height - $core_top) > 0.001} {
  error "the slices end at [expr {$slice_y + $slice_height}], not at the core top $core_top"
}
foreach inst $slices {
  if {![regexp $slice_index_pattern [$inst getName] -> k]} {
    error "cannot tell the slice number of [$inst getName]"
  }
  place_macro -macro_name [$inst getName] -location [list $slice_x($k) $slice_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM

  # No top cell, repeater or buffer stands over a slice
  create_blockage -region [list $slice_x($k) $slice_y [expr {$slice_x($k) + $slice_width}] $core_top]
}

# CONTROL COLUMN SRAMS
# Both tables stand against slice 1, mirrored so that their pins face the
# control logic in the column. Their M4 pins lie on the 48 nm tracks and
# the rows on a 270 nm pitch from the core edge, so each table's height is
# a multiple of 2.16 um, or the router finds no way into its pins.
set column_left [expr {$slice_x(1) + $slice_width}]
set segment [instances_of $segment_master]
set descriptor [instances_of $descriptor_master]
if {[llength $segment] != 1 || [llength $descriptor] != 1} {
  error "expected one $segment_master and one $descriptor_master"
}
set segment_height [expr {[[$segment getMaster] getHeight] / double($dbu)}]
place_macro -macro_name [$segment getName] -location [list $column_left $segment_table_y] -orientation MY -exact
set descriptor_y [expr {ceil(($segment_table_y + $segment_height) / $sram_y_grid) * $sram_y_grid}]
place_macro -macro_name [$descriptor getName] -location [list $column_left $descriptor_y] -orientation MY -exact
$segment setPlacementStatus FIRM
$descriptor setPlacementStatus FIRM

layout::check_macros

# PLAIN CHANNELS
# Global placement keeps logic out of the channels, which are left to top
# routing and to the repeaters of slices 0 and 3.
foreach k {0 2} {
  set left [expr {$slice_x($k) + $slice_width}]
  create_blockage -region [list $left $slice_y $slice_x([expr {$k + 1}]) $core_top] -soft
}

# PASS-THROUGH COLUMNS
# The first register stage is fenced into the west column and the second
# into the east column, each with the inverter that synthesis put behind its
# output, so the bus crosses the spine in its middle cycle.
proc single_reader {net} {
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend readers $iterm
    }
  }
  if {[llength $readers] != 1 || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set inst [[lindex $readers 0] getInst]
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {$inputs != 1 || [[$inst getMaster] isSequential]} {
    return NULL
  }
  return $inst
}

foreach {name pattern left right} [list \
    west_column $west_stage_pattern $core_left [expr {$slice_x(0) - $macro_halo}] \
    east_column $east_stage_pattern [expr {$slice_x(3) + $slice_width + $macro_halo}] $core_right] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [$core yMin] [expr {round($right * $dbu)}] [$core yMax]
  set group [odb::dbGroup_create $region $name]
  set registers 0
  set followers 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    $group addInst $inst
    incr registers
    set follower [single_reader [[$inst findITerm QN] getNet]]
    if {$follower ne "NULL"} {
      $group addInst $follower
      incr followers
    }
  }
  if {$registers == 0} {
    error "no instance matches $pattern"
  }
  puts "macros: $registers registers and $followers inverters fenced into the $name"
}

# CONTROL FENCE
# The scan outputs' buffers are left out, because each will stand at the
# end of its chain.
proc drives_scan_port {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[string match scan_* [$bterm getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# The control units, the top's own registers and its glue stay inside the
# control column or the spine below it. Drawn towards the repeaters of
# slices 0 and 3, they would otherwise settle in the spine under slice 1 or
# in the channels.
set region [odb::dbRegion_create $block control_column]
odb::dbBox_create $region [expr {round($column_left * $dbu)}] [$core yMin] [expr {round($slice_x(2) * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $region control_column]
set fenced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set unit [lindex [split $name .] 0]
  if {$unit in $control_units || ($unit eq $name && ![drives_scan_port $inst])} {
    $group addInst $inst
    incr fenced
  }
}
puts "macros: $fenced cells fenced into the control column"

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

layout::save_stage 2_macros
