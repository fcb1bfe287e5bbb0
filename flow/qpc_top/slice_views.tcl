source [file join [file dirname [info script]] setup.tcl]

# the slice as the top sees it until the slice flow writes its own views, from its latest
# database; on a placement the timing view has placement wires and an ideal clock
flow_read_physical
flow_read_timing slow
read_db [flow_env SLICE_DB]
read_sdc [flow_env SLICE_SDC]
source [flow_env PLATFORM_DIR]/setRC.tcl

write_abstract_lef -bloat_occupied_layers $::flow_out/qpc_slice.lef
estimate_parasitics -placement
write_timing_model -library_name qpc_slice -corner slow $::flow_out/qpc_slice_SS.lib
