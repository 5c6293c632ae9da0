# VIEWS
set block_lefs [list $::env(SLICE_LAYOUT)/skb_slice.lef \
                  $::env(PLATFORM_DIR)/lef/fakeram_32x46.lef $::env(PLATFORM_DIR)/lef/fakeram7_256x32.lef]
set block_libs [list $::env(SLICE_LAYOUT)/skb_slice_%.lib \
                  $::env(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib]

# FLOORPLAN
# The outline follows the four slices of the variant: 9.936 um pass-through
# columns, the channels, the control column and the slices' own width. A
# slice must stand a multiple of 0.432 um (three M5 tracks, eight sites)
# from slice 0, or its M5 pins fall between the top's tracks, so the x16
# slice of 109.08 um takes 10.152 um channels and a 72.792 um control column.
set site asap7sc7p5t
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : ""}]
switch -- $variant {
  "" {
    set die_area {0 0 535.68 250.56}
    set core_area {1.08 1.08 534.6 247.32}
    set channel 9.936
    set control_column 72.576
  }
  x16 {
    set die_area {0 0 549.288 250.56}
    set core_area {1.08 1.08 548.208 247.32}
    set channel 10.152
    set control_column 72.792
  }
  default {
    error "no top outline for the variant $variant"
  }
}
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_supply_layer M9

# MACROS
set slice_master skb_slice
set slice_index_pattern {g_slice[^0-9]*([0-9]+)}
set west_column 9.936
set slice_x_step 0.432
set spine 24.84
set descriptor_master fakeram_32x46
set segment_master fakeram7_256x32
set segment_table_y 32.4
set sram_y_grid 2.16
set macro_halo 1.08
set west_stage_pattern u_passthrough.west_*
set east_stage_pattern u_passthrough.east_*
set control_units {u_residency_control u_dma_link u_register_port u_reset_sync}

# PINS
set south_pin_layers {M5}
set north_pin_layers {M5 M7}
set side_pin_layers {M4 M6}
set dma_pin_span 28.0
set control_pin_span 14.0
set pin_strap_clearance 0.1

# GRID
set rail_width 0.018
set strap_width 0.12
set strap_pitch 5.4
set strap_offset 2.7
set sram_strap_pitch 2.16
set feed_strap_width 1.44
set feed_strap_pitch 5.0
set bump_strap_width 2.0
set bump_strap_pitch 25.0

# SCAN
set scan_flop_pattern SDFH*
set scan_domains {clk {0 18} reg_clk {19 19}}
set scan_max_chain 600
set sync_first_stage_pattern *first_stage*
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# PLACEMENT
set place_density 0.55
set fenced_port_buses {wb_in_data wb_in_side wb_out_data wb_out_side dma_link_up dma_tx_valid dma_tx_kind dma_tx_tag
  dma_tx_slice dma_tx_line dma_tx_data dma_tx_credit dma_rx_valid dma_rx_kind dma_rx_tag dma_rx_slice dma_rx_line
  dma_rx_data dma_rx_credit reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
# The decoder's control inputs feed the look-ahead's compare at the pins,
# and keep their port buffers through setup repair
set held_port_buses {dec_valid dec_tag dec_last}
set crossing_stages 8
set crossing_buffer BUFx6f_ASAP7_75t_R
set east_band 30.0
set channel_repeater BUFx12f_ASAP7_75t_R
set column_repeater BUFx8_ASAP7_75t_R
set north_driver_inverter INVx8_ASAP7_75t_R
set north_driver_buffer BUFx8_ASAP7_75t_R
set repeater_strip 9.936
set repeater_columns 4
set repeater_row_step 2

# CLOCK TREE AND REPAIR
set repair_corners {slow fast}
set clock_macro_masters [list $descriptor_master $segment_master]
set clock_macro_pin clk
set clock_macro_buffer BUFx6f_ASAP7_75t_R
set clock_macro_levels 2
set clock_max_skew 30
# Delay in front of each slice's clock pin, chosen in the tree stage from
# these cells and chains by the slice's own insertion delay to its port
# registers, which its views step writes
set block_clock_candidates {
  BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R} {BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
  {BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
}
set block_insertion $::env(SLICE_LAYOUT)/insertion_%.txt
set clock_control_ports {clk reg_clk rst_n reg_rst_n scan_en}
set clock_mean_columns [list $west_stage_pattern $east_stage_pattern]
# Extraction read the routed top up to 40 ps worse than global routing, and
# the ECO stage cannot take hold cells out of a path whose hold is tight,
# so the repairs before routing keep 10 ps in hand
set setup_margin 10
# Hold is repaired once more on extracted wires in the ECO stage, so this
# margin only has to cover what routing changes. At 15 ps the estimated
# wires, which put the west column's clock later than extraction does,
# left the pass-through inputs 60 to 70 ps more hold slack at FF than the
# margin asked for, which cost about three times as much setup slack at SS.
set hold_margin 5

# ECO ON EXTRACTED WIRES
set eco_setup_margin 10
set eco_hold_margin 5
set eco_hold_guard 5
# Slew in ps above which a net kept from repair is freed in the ECO, and the
# repair's margin below the cells' limits in percent
set eco_slew_free 290
set eco_slew_margin 7

# ROUTING AND FILL
set routing_adjustment 0.25
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
