# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# MODE
# Shift mode: the scan enable is held high, so every clock
# gate is open and every chain shifts.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] skb_top.sdc]
