set core_clock core_clk
set ring_clock ring_clk

create_clock -name core_clk -period 1123.5 [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 34 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# both clock muxes pass the functional clocks, and scan flops take D
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] qpc_top.common.sdc]

# scan ports
# scan_in and scan_out carry nothing here, and scan_in must reach the first slice within that
# slice's own spine budget after the wire from the south edge, so they keep 200 ps
set_input_delay {*}$core_outside -max $scan_functional_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_functional_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# ring_clk and core_clk are asynchronous, so every path between them (bridge synchronizers,
# the words they qualify, scan chains that join the domains) is bounded to one core_clk
# period and has no hold check
set_max_delay -ignore_clock_latency 1123.5 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1123.5 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
