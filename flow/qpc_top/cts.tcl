source [file join [file dirname [info script]] setup.tcl]

flow_read_physical
flow_read_timing {slow fast}
flow_load place
top_define_modes
top_read_constraints func
top_set_wires

# one tree per clock from its pin at the south end of the centre channel; the slices' clock
# pins are sinks whose insertion delay the tree balances the top's registers against
# a copy of a clock mux would take registers away from the ring tree's delay in shift mode
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew -no_gate_clones
set_propagated_clock [all_clocks]

# the tree moves the clock muxes to its root in the spine; their select inverters follow, so
# that no inverter drives the long wire from test_mode's pin, which the repair below buffers
set block [ord::get_db_block]
foreach mux {u_core_clock_mux u_ring_clock_mux} {
  [$block findInst $mux.u_select] setLocation {*}[[$block findInst $mux.u_mux] getLocation]
}

set ::clock_tree_built 1
top_read_constraints
set balance [top_balance_ring_tree [lindex $clock_buffers 0] -placement]
puts "cts: ring tree in shift mode, $balance"
set slice_balance [top_balance_slice_clocks $slice_leaf_buffers -placement]
puts "cts: $slice_balance"

# port budgets count from the mean arrival of the built tree
top_read_constraints

# slew with a margin, because test_mode's long net to the muxes ended 1 ps over its limit once routed
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10

# setup, then hold with a small margin, on placement wires
repair_timing -setup
top_port_hold $port_hold_margin
repair_timing -hold -hold_margin $hold_margin
top_repair_shift_hold $hold_margin -placement
top_read_constraints
detailed_placement

flow_check_placement cts
flow_check_supplies
estimate_parasitics -placement
flow_report_timing cts
report_clock_skew > $::flow_out/cts.skew.rpt
report_worst_slack -min >> $::flow_out/cts.skew.rpt
set summary [open $::flow_out/cts.summary a]
puts $summary [format "cts: worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary "cts: ring tree in shift mode, $balance"
puts $summary "cts: $slice_balance"
close $summary
flow_report_area cts
flow_save cts
flow_finish
