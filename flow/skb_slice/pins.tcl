source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/pins.tcl
layout::open_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set middle [expr {($core_left + $core_right) / 2}]

layout::keep_pins_off_straps $top_supply_layer $strap_offset $strap_pitch $strap_width $pin_strap_clearance

# SOUTH EDGE
# Decoder and sum bytes alternate, so that each lane's input and output pins
# lie together above its place in the NPU's bit order.
set encoder [layout::ports enc_valid enc_last enc_space enc_data]
set handshake [layout::ports dec_valid dec_last dec_zero dec_scale dec_shift dec_space sum_valid sum_last sum_pop]
set lanes {}
set decoder [layout::bus dec_data]
set sums [layout::bus sum_data]
for {set byte 0} {$byte < [llength $decoder] / 8} {incr byte} {
  lappend lanes {*}[lrange $decoder [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  lappend lanes {*}[lrange $sums [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}
layout::place_pin_row [concat $encoder $handshake $lanes] bottom $core_left $core_right $south_pin_layers

# NORTH EDGE
set spill [layout::ports sp_req_valid sp_req_line sp_rd_valid sp_rd_data]
set control [layout::ports clk rst_n scan_en scan_in scan_out \
               wseg_valid wseg_id wclose_valid wclose_id wclose_lines wclose_end \
               rseg_valid rseg_id rseg_last_line rseg_end rfree_valid rfree_id]
set refetch [layout::ports rx_valid rx_line rx_done rx_data]
layout::place_pin_row [concat $spill $control $refetch] top \
  [expr {$middle - $north_pin_span / 2}] [expr {$middle + $north_pin_span / 2}] $north_pin_layers

layout::check_pins_placed
layout::save_stage 3_pins
