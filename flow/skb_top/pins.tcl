source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/pins.tcl
layout::open_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
suppress_message PPL 70

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp $slice_index_pattern [$inst getName] -> k
    set slice($k) $inst
  }
}
set slice_right [expr {[[$slice(1) getBBox] xMax] / double($dbu)}]
set slice_left [expr {[[$slice(2) getBBox] xMin] / double($dbu)}]

# Places a top port straight across the edge from a slice pin, on its layer
proc place_over {port iterm y} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set layer [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  place_pin -pin_name $port -layer [[$layer getTechLayer] getName] -location [list $x $y] -force_to_die_boundary
}

layout::keep_pins_off_straps M5 $strap_offset $strap_pitch $strap_width $pin_strap_clearance

# SOUTH EDGE
# Group k of each data bus lies below slice k, each bit straight below the
# slice pin that it feeds or is fed from, so the spine carries no bus sideways.
for {set k 0} {$k < 4} {incr k} {
  foreach iterm [$slice($k) getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^(enc_data|dec_data|sum_data)\[(\d+)\]$} $name -> bus bit]} {
      place_over "$bus\[[expr {128 * $k + $bit}]\]" $iterm $die_bottom
    }
  }
}
# sum_last comes from slice 0 alone, so it stands at the west end
set handshake [layout::ports sum_last sum_valid sum_ready enc_valid enc_ready enc_tag enc_last dec_valid dec_ready \
                 dec_tag dec_last]
layout::place_pin_row $handshake bottom $slice_right $slice_left $south_pin_layers

# NORTH EDGE
# Each slice's chains leave the die straight above the slice's scan pins
set slice_chains 0
foreach iterm [$slice(0) getITerms] {
  if {[string match {scan_in\[*} [[$iterm getMTerm] getName]]} {
    incr slice_chains
  }
}
set top_chains [expr {[llength [layout::bus scan_in]] - 4 * $slice_chains}]
for {set k 0} {$k < 4} {incr k} {
  foreach iterm [$slice($k) getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^(scan_in|scan_out)\[(\d+)\]$} $name -> bus chain]} {
      place_over "$bus\[[expr {$top_chains + $slice_chains * $k + $chain}]\]" $iterm $die_top
    }
  }
}
set middle [expr {($slice_right + $slice_left) / 2}]
set control {clk rst_n reg_clk reg_rst_n scan_en}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  lappend control "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend control {*}[layout::ports reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata]
layout::place_pin_row $control top \
  [expr {$middle - $control_pin_span / 2}] [expr {$middle + $control_pin_span / 2}] $north_pin_layers
layout::place_pin_row [layout::ports dma_link_up dma_tx_valid dma_tx_kind dma_tx_tag dma_tx_slice dma_tx_line \
                         dma_tx_data dma_tx_credit] top \
  [expr {$middle - $control_pin_span / 2 - $dma_pin_span / 2}] [expr {$middle - $control_pin_span / 2}] \
  $north_pin_layers
layout::place_pin_row [layout::ports dma_rx_valid dma_rx_kind dma_rx_tag dma_rx_slice dma_rx_line \
                         dma_rx_data dma_rx_credit] top \
  [expr {$middle + $control_pin_span / 2}] [expr {$middle + $control_pin_span / 2 + $dma_pin_span / 2}] \
  $north_pin_layers

# WEST AND EAST EDGES
layout::place_pin_row [layout::ports wb_in_data wb_in_side] left $die_bottom $die_top $side_pin_layers
layout::place_pin_row [layout::ports wb_out_data wb_out_side] right $die_bottom $die_top $side_pin_layers

layout::check_pins_placed
layout::save_stage 3_pins
