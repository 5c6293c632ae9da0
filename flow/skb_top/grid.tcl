source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
layout::open_stage 3_pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 runs at 5 um for each rail over the whole die, so every slice is fed
# at the crossings that its own drop analysis assumes. M9 carries the bumps.
# The IR check puts a hardened slice's whole current where its supply pins
# are centred, and at 10 um a rail the spread along the slice's M5 straps
# to the next crossing alone took the top past its 2%. Straps of M8 that
# are 1 um wide or more need 1 um between them, hence 1.44 um straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_stripe -grid core -layer M8 -width $feed_strap_width -pitch $feed_strap_pitch \
  -offset [expr {$feed_strap_pitch / 4}] -spacing [expr {$feed_strap_pitch / 2 - $feed_strap_width}]
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -pitch $bump_strap_pitch \
  -offset [expr {$bump_strap_pitch / 4}] -spacing [expr {$bump_strap_pitch / 2 - $bump_strap_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Wider cut pitches than the defaults, whose via arrays break the spacing
# rules of V6 and V8. An M6 shape may be at most 640 nm tall, and one via
# array under an M8 strap would give it the strap's height, so every row
# of cuts gets an M6 pad of its own. These pads are wider than a minimum
# wire and need 72 nm between them, hence rows at 0.128 um. M7 stays
# whole, because the wide M8 takes no single cut from below, and its V7
# array is held to 9 rows so that each V7 sits on a V6 row and has M7
# beyond it at both ends.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.128 0.128} -split_cuts {M6 0.128} -max_rows 9
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICE GRID
define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch {0.128 0.128} -split_cuts {M6 0.128} -max_rows 9

# SRAM GRID
define_pdn_grid -name sram -macro -cells [list $descriptor_master $segment_master] -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# A top SRAM draws its whole current through the straps over it, and the
# core's thin M5 straps cross the descriptor table only once for each rail,
# so the SRAMs get M5 straps of their own at a finer pitch, stacked to M8
add_pdn_stripe -grid sram -layer M5 -width $strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}] \
  -spacing [expr {$sram_strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.128 0.128} -split_cuts {M6 0.128} -max_rows 9

pdngen
layout::check_supplies -floorplanning
layout::save_stage 4_grid
