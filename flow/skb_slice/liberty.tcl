source $::env(FLOW_DIR)/common/setup.tcl
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
layout::open_stage final 0 [list $corner]

read_spef $layout::results/final.spef
layout::read_constraints
set_propagated_clock [all_clocks]
write_timing_model -library_name skb_slice_$corner -cell_name skb_slice $layout::results/skb_slice_$corner.lib

# INSERTION DELAY
# Clock latency from the clock pin to the port registers, which the top's
# tree stage reads to set the delay in front of each slice's clock pin
source $::env(FLOW_DIR)/common/clock.tcl
set registers [layout::port_register_clock_pins clk {clk rst_n scan_en scan_in* scan_out*}]
set source [layout::clock_arrival [get_ports clk] clk $corner]
set latencies [lmap pin $registers {expr {[layout::clock_arrival $pin clk $corner] - $source}}]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set file [open $layout::results/insertion_$corner.txt w]
puts $file "registers [llength $latencies]"
puts $file [format "mean %.1f" $mean]
puts $file [format "least %.1f" [tcl::mathfunc::min {*}$latencies]]
puts $file [format "most %.1f" [tcl::mathfunc::max {*}$latencies]]
close $file
