set core_clock scan_clk
set ring_clock scan_clk

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 34 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# both clock muxes pass scan_clk, and every scan flop takes SI
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] qpc_top.common.sdc]

# scan ports
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
