source [file join [file dirname [info script]] setup.tcl]

# The revision's top is the routed base top timed with the revision's slice views. The slice
# abstract must keep the base's pins, because the top's macros, tree, grid, placement and
# wires stay as they are.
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

flow_read_physical
flow_read_timing {slow fast}
read_db [flow_env ECO_BASE_DB]
set ::clock_tree_built 1
top_define_modes
top_read_constraints
top_set_wires

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

flow_extract route
flow_report_timing eco_slices
flow_report_hold eco_slices

# Only a miss is repaired, by sizing cells and by hold buffers, on the extracted wires. A
# metal-only revision may change no cell, so its setup miss is repaired by pin swaps and
# faster layers alone, and a hold miss stays for the report.
if {[flow_env ECO_METAL_ONLY 0]} {
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  if {[sta::worst_slack_cmd max] < 0} {
    repair_routed_timing -skip_design -skip_hold -setup_margin 0 \
      -repair_args {-sequence swap -skip_last_gasp} \
      -extract_args [list -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules]
    top_read_constraints
    flow_extract route
  }
} elseif {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  repair_routed_timing -skip_design -skip_layers -setup_margin 0 -hold_margin 0 \
    -repair_args {-sequence {size vt_swap}} \
    -extract_args [list -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules]
  top_read_constraints
  flow_extract route
}

set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
set summary [open $::flow_out/eco.summary a]
puts $summary "eco: $added cells added and $changed moved or resized at the top"
close $summary

flow_check_placement route
flow_report_timing route
flow_report_hold route
flow_save route
flow_save final
flow_finish
