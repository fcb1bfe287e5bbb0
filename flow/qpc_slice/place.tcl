source [file join [file dirname [info script]] setup.tcl]

flow_read_physical
flow_read_timing slow
flow_load floorplan
flow_read_constraints [flow_env FLOW_SDC]
flow_set_wires

# first placement, to give the chains, the enable tree and the spares their places
global_placement -timing_driven -density $place_density

flow_add_spares $spare_unit $spare_gates $spare_flops scan_en
flow_scan_stitch $scan_chains
flow_buffer_tree scan_en $scan_enable_buffer $scan_enable_fanout

# a buffer on every port, after the chains have reached theirs
buffer_ports
global_connect

# the placement that counts, timing-driven at the slow corner with the constraints' derates
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
flow_check_placement place

estimate_parasitics -placement
flow_check_unconstrained place
flow_check_macros
flow_check_supplies
flow_report_timing place
flow_report_area place
flow_save place
flow_finish
