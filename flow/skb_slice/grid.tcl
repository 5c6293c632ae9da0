source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
layout::open_stage 3_pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps are the slice's supply pins. The top feeds them only where
# its M8 straps cross, every 5 um of each rail.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SRAM PIN VIAS
# pdngen gives each via onto an SRAM supply pin an M4 pad of the pin's full
# height, 96 nm, which is an even multiple of the M4 width. The SRAMs have
# no layout of their own, so in the top's GDS these pads stand alone and
# break M4.W.3. Such vias are replaced by one cut with a minimum-width pad.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set pin_via [odb::dbVia_create $block via4_5_sram_pin]
odb::dbBox_create $pin_via $m4 -108 -12 108 12
odb::dbBox_create $pin_via [$tech findLayer V4] -108 -12 108 12
odb::dbBox_create $pin_via [$tech findLayer M5] -108 -23 108 23
set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      set pad [lsearch -inline -index 0 [lmap shape [$via getBoxes] {list [[$shape getTechLayer] getName] [$shape getDY]}] M4]
      if {$pad eq "" || [lindex $pad 1] % (2 * [$m4 getWidth]) != 0} {
        continue
      }
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire $pin_via $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr replaced
    }
  }
}
puts "grid: $replaced vias onto SRAM pins reduced to one cut"
layout::check_supplies -floorplanning
layout::save_stage 4_grid
