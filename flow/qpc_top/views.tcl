source [file join [file dirname [info script]] setup.tcl]

# one corner a session, because with a second corner loaded its delays leak into the first view
set corner [flow_env VIEW_CORNER slow]
set tag [dict get {slow SS typical TT fast FF} $corner]
set views [flow_env FLOW_OUT]/views
file mkdir $views

# The top's constraints give every input a driving cell, and a timing model can count the
# clock port's driver into every arc, so the views read a copy without those lines, as the
# slice's views do.
set constraints $::flow_out/views_sdc
file mkdir $constraints
foreach source [glob [file dirname [flow_env FLOW_SDC]]/qpc_top.*.sdc] {
  set handle [open $source]
  set text [read $handle]
  close $handle
  set handle [open $constraints/[file tail $source] w]
  puts -nonewline $handle [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
  close $handle
}

flow_read_physical
flow_read_timing $corner
flow_load final
set ::clock_tree_built 1
flow_extract views_$tag
file rename -force $::flow_out/views_$tag.spef $views/qpc_top_$tag.spef
flow_read_constraints $constraints/qpc_top.func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name qpc_top -corner $corner $views/qpc_top_$tag.lib
flow_report_timing views_$tag

if {$corner eq "slow"} {
  flow_write_abstract $views/qpc_top.lef
  write_verilog $views/qpc_top.v
}
flow_finish
