# CLOCK
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every other port is driven by a register in the top and lands in a register
# here, or the other way round. The top's side gets 60% of the period.
set top_share 566

proc port_budget {clock inputs outputs budget} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget $inputs
    set_input_delay {*}$clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget $outputs
    set_output_delay {*}$clock -min 0 $outputs
  }
}

# SOUTH EDGE
port_budget $core \
  [get_ports {enc_valid enc_data[*] enc_last dec_valid dec_data[*] dec_last dec_scale[*] dec_shift[*] dec_zero}] \
  [get_ports {enc_space dec_space sum_data[*] sum_last}] \
  $top_share

# sum_valid leaves the slice from its valid flop, and the top ANDs the four
# slices' flags with sum_ready into sum_pop. Both trips across the top lie in
# one cycle, so the slice keeps 223 ps for the flop and its output buffer, and
# 283 ps for sum_pop to reach the pointer and valid flops.
port_budget $core {} [get_ports sum_valid] 720
port_budget $core [get_ports sum_pop] {} 660

# NORTH EDGE
port_budget $core \
  [get_ports {wseg_* rseg_* sp_req_* rx_valid rx_line[*] rx_data[*]}] \
  [get_ports {wclose_* rfree_* sp_rd_* rx_done}] \
  $top_share

# RESET AND SCAN
# rst_n comes from the top's synchronizer through a register, so it is an
# ordinary synchronous input.
port_budget $core [get_ports {rst_n scan_in[*]}] [get_ports {scan_out[*]}] $top_share
