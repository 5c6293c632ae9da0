# CLOCKS
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The top's SRAM macros have a typical view only. The slices' own macros
# are inside the slice views, which have a view for each corner.
set sram_cells [get_lib_cells {*/fakeram_32x46 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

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

# ENCODER STREAM
port_budget $core [get_ports {enc_valid enc_data[*] enc_tag[*] enc_last}] [get_ports enc_ready] 330

# DECODER AND SUM STREAMS
port_budget $core \
  [get_ports {dec_valid dec_data[*] dec_tag[*] dec_last sum_ready}] \
  [get_ports {dec_ready sum_valid sum_data[*] sum_last}] \
  380

# DMA LINK
port_budget $core \
  [get_ports {dma_tx_credit dma_rx_valid dma_rx_kind[*] dma_rx_tag[*] dma_rx_slice[*] dma_rx_line[*] dma_rx_data[*]}] \
  [get_ports {dma_link_up dma_tx_valid dma_tx_kind[*] dma_tx_tag[*] dma_tx_slice[*] dma_tx_line[*] dma_tx_data[*] dma_rx_credit}] \
  470

# WEIGHT BROADCAST
port_budget $core [get_ports {wb_in_data[*] wb_in_side[*]}] [get_ports {wb_out_data[*] wb_out_side[*]}] 425

# REGISTER PORT
port_budget $register_side \
  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}] \
  [get_ports {reg_ack reg_rdata[*]}] \
  2500

# SCAN
# The top's own chains come first and the 4 x 20 chains of the slices
# follow. The last of the top's own belongs to reg_clk, and it is found
# from the port count so that it follows the RTL's package.
set register_chain [expr {[llength [get_ports {scan_in[*]}]] - 4 * 20 - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  if {$name eq "scan_in\[$register_chain\]" || $name eq "scan_out\[$register_chain\]"} {
    continue
  }
  if {[string match scan_in* $name]} {
    lappend core_scan_inputs $port
  } else {
    lappend core_scan_outputs $port
  }
}
port_budget $core $core_scan_inputs $core_scan_outputs 300
port_budget $register_side [get_ports "scan_in\[$register_chain\]"] [get_ports "scan_out\[$register_chain\]"] 300

# RESETS
# rst_n and reg_rst_n are asynchronous and enter only their own two-stage
# synchronizers. Each gets an input delay of zero at its own clock, because
# a bound from a port takes effect only where the port has one. The wire is
# bounded to one period of the domain so that a release is seen within a
# cycle, and hold is dropped because the first stage resolves whatever
# arrives.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# REGISTER PORT CROSSINGS
# The request crosses into clk, and the acknowledge and the core's ready back
# into reg_clk, through two-stage synchronizers. Each is bounded to one core
# cycle, which keeps it well inside the synchronizer's two cycles, and hold
# does not apply between the unrelated clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells *u_request_sync.first_stage*]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells *u_request_sync.first_stage*]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_cells *u_ack_sync.first_stage*]
set_false_path -hold -from [get_clocks clk] -to [get_cells *u_ack_sync.first_stage*]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_cells *u_ready_sync.first_stage*]
set_false_path -hold -from [get_clocks clk] -to [get_cells *u_ready_sync.first_stage*]

# Address, direction and write data are held in reg_clk registers from the
# edge that raises the request, and the clk registers load them only under
# the synchronized request, two core edges or more later. One core cycle
# bounds them like the request, and hold does not apply.
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells *u_register_port.command_*]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells *u_register_port.command_*]

# The read data is loaded a core cycle before the acknowledge rises and is
# taken into reg_clk only after the acknowledge has passed its synchronizer.
# One core cycle bounds it, and hold does not apply.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_cells *u_register_port.reg_rdata*]
set_false_path -hold -from [get_clocks clk] -to [get_cells *u_register_port.reg_rdata*]
