source [file join [file dirname [info script]] setup.tcl]

# the slice as the top sees it until the slice flow writes its own views, from its placed
# database with a trial clock tree, so that the clock pin has the tree's load and delay
flow_read_physical
flow_read_timing slow
read_db [flow_env SLICE_DB]
read_sdc [flow_env SLICE_SDC]
flow_set_wires
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc [flow_env SLICE_SDC]

write_abstract_lef -bloat_occupied_layers $::flow_out/qpc_slice.lef
estimate_parasitics -placement
write_timing_model -library_name qpc_slice -corner slow $::flow_out/qpc_slice_SS.lib
