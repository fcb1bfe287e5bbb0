source [file join [file dirname [info script]] setup.tcl]

# the routed base top, timed with the revised slice's views; the slice abstract must not change,
# because the top's macros, tree, grid and placement are frozen
flow_read_physical
flow_read_timing {slow fast}
flow_load route
set ::clock_tree_built 1
flow_read_constraints [flow_env FLOW_SDC]
flow_set_wires

proc lef_pins {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {\s+} [string range $text [string first "  PIN " $text] [string first "  OBS" $text]] " " pins
  return $pins
}
if {[lef_pins [flow_env BASE_SLICE_LEF]] ne [lef_pins [flow_env ECO_SLICE_LEF]]} {
  flow_fault "the revised slice abstract has other pins than the base one"
}

# hold and setup at the slice ports, with only the cells that a repair adds or resizes free
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -global_routing
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup
  }
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 0
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::flow_out/eco.drc.rpt
}

set added 0
set changed 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    incr kept
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      incr changed
    }
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set summary [open $::flow_out/eco.summary a]
puts $summary "eco: [expr {[dict size $before] - $kept}] cells removed, $added added and $changed moved or resized at the top"
close $summary

estimate_parasitics -global_routing
flow_report_timing eco
flow_save eco
flow_finish
