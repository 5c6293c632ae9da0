# Timing of the whole block with the four slices flattened in, for one corner.
# sta -no_init -exit scripts/flat_timing.tcl, with CORNER (slow or fast),
# PLATFORM_DIR, TOP_LAYOUT, SLICE_LAYOUT and REPORT set.

set corner $::env(CORNER)
set tags {slow SS fast FF}
if {![dict exists $tags $corner]} {
  error "unknown corner $corner"
}
set tag [dict get $tags $corner]
set platform $::env(PLATFORM_DIR)

# LIBRARIES
# The same releases of the cell libraries as the layout flow reads. The
# SRAM macros have a typical view only, which serves both corners.
foreach flavor {RVT LVT SLVT} {
  foreach family {AO_%_211120.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz INVBUF_%_220122.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavor}_${tag}_nldm] $family]
  }
}
foreach macro {fakeram_256x64 fakeram_32x46 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS AND PARASITICS
read_verilog $::env(SLICE_LAYOUT)/final.v
read_verilog $::env(TOP_LAYOUT)/final.v
link_design skb_top

read_spef $::env(TOP_LAYOUT)/final.spef
set slices [get_cells -filter "ref_name == skb_slice" *]
if {[llength $slices] != 4} {
  error "expected 4 slices, found [llength $slices]"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_LAYOUT)/final.spef
}

# CONSTRAINTS
# The top's functional constraints, with every clock propagated through the
# slices' own trees. The port budgets then stand against the mean clock
# arrival at every register of the block, the slices' included.
set ::clock_tree_built 1
read_sdc constraints/skb_top_func.sdc
set_propagated_clock [all_clocks]

# The slices' SRAMs have a typical view only, derated as the slice's own
# constraints derate them.
set slice_sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $slice_sram
set_timing_derate -late -cell_delay 1.10 $slice_sram

# REPORTS
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report.hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [open $report.txt w]
puts $summary "corner $corner"
puts $summary "worst setup slack [format %.1f $setup] ps"
puts $summary "total negative setup slack [format %.1f [total_negative_slack -max]] ps"
puts $summary "worst hold slack [format %.1f $hold] ps"
puts $summary "total negative hold slack [format %.1f [total_negative_slack -min]] ps"
close $summary
puts [read [open $report.txt]]
if {$setup < 0 || $hold < 0} {
  puts "flat timing: FAILED at $corner"
  exit 1
}
puts "flat timing: passed at $corner"
