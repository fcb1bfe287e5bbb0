source [file join [file dirname [info script]] setup.tcl]

# one corner a session: with a second corner loaded, its delays leak into the first view
set corner [flow_env VIEW_CORNER slow]
set tag [dict get {slow SS typical TT fast FF} $corner]
set views [flow_env FLOW_OUT]/views
file mkdir $views

flow_read_physical
flow_read_timing $corner
flow_load route
set ::clock_tree_built 1
flow_read_constraints [flow_env FLOW_SDC]
set_propagated_clock [all_clocks]
flow_extract views_$tag
file rename -force [flow_env FLOW_OUT]/views_$tag.spef $views/qpc_slice_$tag.spef
write_timing_model -library_name qpc_slice -corner $corner $views/qpc_slice_$tag.lib
flow_report_timing views_$tag

if {$corner eq "slow"} {
  flow_write_abstract $views/qpc_slice.lef
  write_verilog $views/qpc_slice.v
  write_sdc $views/qpc_slice.sdc
  flow_save final
}
flow_finish
