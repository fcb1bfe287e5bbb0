source [file join [file dirname [info script]] setup.tcl]

flow_read_physical
flow_read_timing {slow fast}
flow_load place
flow_read_constraints [flow_env FLOW_SDC]
flow_set_wires

# the macros' clock pins stay off the tree while it is built and then join it higher up,
# so that a macro is clocked ahead of the flops that drive it and its 50 ps input hold
# is met by clock arrival rather than by delay cells in the channels
set macro_clocks [flow_detach_macro_clocks]

# the tree aims below the kit's 320 ps limit at the slow corner, because routed clock wires
# came out slower than the tree's estimate
set_max_transition -clock_path $clock_max_slew [all_clocks]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance
flow_attach_macro_clocks $macro_clocks $clock_root_buffer
global_connect
repair_clock_nets

# port budgets count from the mean arrival at the registers once the tree stands
set ::clock_tree_built 1
flow_read_constraints [flow_env FLOW_SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
slice_input_margins $port_setup_margin $port_hold_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
slice_input_margins 0 0
detailed_placement
flow_check_placement cts

estimate_parasitics -placement
report_clock_skew > [flow_env FLOW_OUT]/cts.skew.rpt
flow_report_timing cts
flow_report_hold cts
flow_report_area cts
flow_save cts
flow_finish
