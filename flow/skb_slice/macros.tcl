source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
layout::open_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAM COLUMNS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  error "expected 8 instances of $sram_master, found [llength $srams]"
}

# Bank 0 is mirrored on the west edge and bank 1 stands on the east edge, so
# that both columns turn their pins towards the datapath between them. The
# stacks sit flush with the core top, since rows under 14 um get no taps.
# Stacked macros stand six M4 tracks apart, because their supply pins on M4
# run along their top and bottom edges and would break the spacing rule, and
# a gap off the track pitch leaves their signal pins between tracks.
set master [[lindex $srams 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
foreach inst $srams {
  set name [$inst getName]
  if {![regexp $sram_index_pattern $name -> bank index]} {
    error "cannot tell the bank and word of $name"
  }
  set y [expr {$core_top - ($index + 1) * $height - $index * $sram_stack_gap}]
  if {$bank == 0} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list [expr {$core_right - $width}] $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

# HOLD BUFFER ROWS
# Global placement keeps the strip beside each column's pins free, and the
# hold buffers that repair puts on the 592 macro inputs are legalized into it
# later. A partial blockage would cover the fixed end caps there, which
# check_placement refuses.
set stack_bottom [expr {$core_top - 4 * $height - 3 * $sram_stack_gap}]
set west_edge [expr {$core_left + $width}]
set east_edge [expr {$core_right - $width}]
create_blockage -region [list $west_edge $stack_bottom [expr {$west_edge + $hold_reserve_width}] $core_top] -soft
create_blockage -region [list [expr {$east_edge - $hold_reserve_width}] $stack_bottom $east_edge $core_top] -soft

layout::check_macros

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

layout::save_stage 2_macros
