set core_clock scan_clk

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# every scan flop takes SI, and the test enable holds the root clock gate open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] qpc_slice.common.sdc]
