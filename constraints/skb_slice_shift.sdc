# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Shift mode: the scan enable is held high, so every clock
# gate is open and every chain shifts.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] skb_slice.sdc]
