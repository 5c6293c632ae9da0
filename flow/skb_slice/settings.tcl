# VIEWS
set block_lefs [list $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef]
set block_libs [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib]

# FLOORPLAN
# Each lane count has an outline of its own, sized for 52% utilization
# (runs/slice_outline.rst, runs/slice_outline_x16.rst)
set site asap7sc7p5t
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : ""}]
switch -- $variant {
  "" {
    set die_area {0 0 105.84 221.4}
    set core_area {1.08 1.08 104.76 220.32}
  }
  x16 {
    set die_area {0 0 109.08 221.4}
    set core_area {1.08 1.08 108.0 220.32}
  }
  default {
    error "no slice outline for the variant $variant"
  }
}
set signal_layers M2-M5
set clock_layers M4-M5
set top_signal_layer M5
set top_supply_layer M5

# MACROS
set sram_master fakeram_256x64
set sram_index_pattern {g_bank[^0-9]*([0-9]+).*g_macro[^0-9]*([0-9]+)}
set sram_halo 1.08
set sram_stack_gap 0.288
set hold_reserve_width 2.16

# PINS
set south_pin_layers {M5}
set north_pin_layers {M5}
set north_pin_span 60.0
set pin_strap_clearance 0.1

# GRID
set rail_width 0.018
set strap_width 0.216
set strap_pitch 5.4
set strap_offset 2.7

# SCAN
set scan_flop_pattern SDFH*
set scan_domains {clk {0 19}}
set scan_max_chain 600
set sync_first_stage_pattern *first_stage*
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# PLACEMENT
set place_density 0.62

# CLOCK TREE AND REPAIR
set repair_corners {slow fast}
set clock_macro_masters [list $sram_master]
set clock_macro_pin clk
set clock_macro_buffer BUFx6f_ASAP7_75t_R
set clock_macro_levels 2
set clock_max_skew 30
set setup_margin 0
set hold_margin 5

# ROUTING AND FILL
set routing_adjustment 0.25
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
