source [file join [file dirname [info script]] setup.tcl]

flow_read_physical
flow_read_timing {slow fast}
flow_load cts
set ::clock_tree_built 1
flow_read_constraints [flow_env FLOW_SDC]
flow_set_wires
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 $route_adjustment
global_route -congestion_report_file [flow_env FLOW_OUT]/route.congestion.rpt
flow_report_overflow route
set whole_route_markers [flow_overflow_markers]

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
slice_input_margins $port_setup_margin $port_hold_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
slice_input_margins 0 0
detailed_placement
global_route -start_incremental
global_route -end_incremental
if {[flow_overflow_markers] eq $whole_route_markers} {
  flow_write_overflow "the route stage's whole global route, before timing repair; the incremental global route after the repair left its congestion markers as they were"
} else {
  flow_write_overflow "the route stage's whole global route and the incremental one after timing repair, which changed its congestion markers"
}

detailed_route -output_drc [flow_env FLOW_OUT]/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
filler_placement $fill_cells
global_connect
flow_check_placement route

flow_extract route
flow_report_timing route
flow_report_hold route
flow_report_area route
flow_save route
flow_finish
