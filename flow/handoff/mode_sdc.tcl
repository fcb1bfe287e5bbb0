source [file join [file dirname [info script]] .. common flow.tcl]

# one mode a session, on the final layout with its slow parasitics read ahead of the
# constraints, so that the port delays name a reference pin at the routed tree's mean arrival
flow_read_physical
flow_read_timing slow
flow_load final
set ::clock_tree_built 1
read_spef [flow_env VIEW_SPEF]
flow_read_constraints [flow_env VIEW_SDC]
set_propagated_clock [all_clocks]
write_sdc [flow_env VIEW_OUT]
flow_finish
