# CLOCK
create_clock -name clk -period 943 [get_ports clk]

# MODE
# Functional mode: the scan enable is held low, so every
# clock gate follows its enable and every flop its data pin.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] skb_slice.sdc]
