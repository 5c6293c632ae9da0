# Timing of the whole block with the four slices flattened in, for one corner and mode.
# sta -no_init -exit scripts/flat_timing.tcl, with CORNER (slow or fast), MODE
# (func or shift), PLATFORM_DIR, TOP_LAYOUT, SLICE_LAYOUT and REPORT set.

set corner $::env(CORNER)
set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}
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
# The top's constraints of the mode, with every clock propagated through the
# slices' own trees. The port budgets then stand against the mean clock
# arrival at every register of the block, the slices' included.
set ::clock_tree_built 1
read_sdc constraints/skb_top_$mode.sdc
set_propagated_clock [all_clocks]

# The slices' SRAMs have a typical view only, derated as the slice's own
# constraints derate them.
set slice_sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $slice_sram
set_timing_derate -late -cell_delay 1.10 $slice_sram

# PORT REGISTERS
# Clock arrival at every register that a port reaches or that drives one,
# against the mean of its clock. The bar is the larger of 5% of the period
# and 30 ps, as the sign-off command's clock check sets it for ASAP7.
proc register_clock_pins {pins} {
  set clock_pins {}
  foreach data_pin $pins {
    if {[get_property $data_pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $data_pin]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
  }
  return $clock_pins
}

set control_ports {clk reg_clk rst_n reg_rst_n scan_en}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $control_ports} {
    lappend inputs $port
  }
}
set port_data_pins {}
foreach path_end [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
  lappend port_data_pins [$path_end pin]
}
foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 16 \
    -unique_paths_to_endpoint] {
  lappend port_data_pins [[[$path_end path] start_path] pin]
}
set port_pins [register_clock_pins $port_data_pins]

set arrivals {}
foreach {name pin} $port_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  dict lappend arrivals $clock [list $name $arrival]
}

set skew_summary {}
set skew_failed 0
foreach clock [dict keys $arrivals] {
  set entries [dict get $arrivals $clock]
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / [llength $entries]}]
  set worst [lindex $entries 0]
  foreach entry $entries {
    if {abs([lindex $entry 1] - $mean) > abs([lindex $worst 1] - $mean)} {
      set worst $entry
    }
  }
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max(0.05 * $period, 30.0)}]
  set deviation [expr {[lindex $worst 1] - $mean}]
  if {abs($deviation) > $bar} {
    set skew_failed 1
  }
  lappend skew_summary [format "port registers of %s: %d, mean arrival %.1f ps, worst %+.1f ps at %s (at most %.1f)" \
    $clock [llength $entries] $mean $deviation [lindex $worst 0] $bar]
}
if {[llength $skew_summary] == 0} {
  error "no port registers found"
}

# REPORTS
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report.hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [open $report.txt w]
puts $summary "corner $corner, mode $mode"
puts $summary "worst setup slack [format %.1f $setup] ps"
puts $summary "total negative setup slack [format %.1f [total_negative_slack -max]] ps"
puts $summary "worst hold slack [format %.1f $hold] ps"
puts $summary "total negative hold slack [format %.1f [total_negative_slack -min]] ps"
foreach line $skew_summary {
  puts $summary $line
}
close $summary
puts [read [open $report.txt]]
if {$setup < 0 || $hold < 0 || $skew_failed} {
  puts "flat timing: FAILED at $corner in $mode mode"
  exit 1
}
puts "flat timing: passed at $corner in $mode mode"
