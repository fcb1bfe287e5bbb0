source [file join [file dirname [info script]] setup.tcl]

flow_read_physical
flow_read_timing {slow fast}
flow_load place
flow_read_constraints [flow_env FLOW_SDC]
flow_set_wires

# one tree per clock from its pin at the south end of the centre channel; the slices' clock
# pins are sinks whose insertion delay the tree balances the top's registers against
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew
set_propagated_clock [all_clocks]

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
flow_read_constraints [flow_env FLOW_SDC]

# the tree moves the clock muxes to its root in the spine, away from test_mode's pin
estimate_parasitics -placement
repair_design -case_ports

# setup, then hold with a small margin, on placement wires
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

flow_check_placement cts
flow_check_supplies
estimate_parasitics -placement
flow_report_timing cts
report_clock_skew > $::flow_out/cts.skew.rpt
report_worst_slack -min >> $::flow_out/cts.skew.rpt
set summary [open $::flow_out/cts.summary a]
puts $summary [format "cts: worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
flow_report_area cts
flow_save cts
flow_finish
