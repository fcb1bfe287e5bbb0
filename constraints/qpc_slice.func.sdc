set core_clock core_clk

create_clock -name core_clk -period 1123.5 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan flops take D, and the root clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] qpc_slice.common.sdc]
