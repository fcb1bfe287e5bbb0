source $::env(FLOW_DIR)/qpc_top/setup.tcl
set ::env(TOP_DB) $::env(TOP_OUT_DIR)/pdn.odb
read_top_design
set_wire_rc -clock -layer M5

# global placement, timed against the tree still to be built
set density [expr {[info exists ::env(TOP_PLACE_DENSITY)] ? $::env(TOP_PLACE_DENSITY) : 0.45}]
global_placement -timing_driven -routability_driven -virtual_cts -density $density -pad_left 1 -pad_right 1

# electrical repair and legal sites
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
detailed_placement
check_placement -verbose

write_db $::env(TOP_OUT_DIR)/place.odb
write_def $::env(TOP_OUT_DIR)/place.def

# timing with placement wires and ideal clocks
estimate_parasitics -placement
set reports $::env(TOP_OUT_DIR)/reports
file mkdir $reports
report_worst_slack -max > $reports/place_slack.txt
report_worst_slack -min >> $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_paths.txt
report_design_area >> $reports/place_slack.txt

# wires that cross the centre of the spine, against the tracks the spine was sized for
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre [expr {[[$block getDieArea] xMax] / 2}]
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getBBox] xMin] < $centre} {
      set west 1
    } else {
      set east 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box xMin] < $centre} {
      set west 1
    } else {
      set east 1
    }
  }
  incr crossing [expr {$west && $east}]
}
set file [open $reports/place_slack.txt a]
puts $file "nets across the centre of the spine: $crossing"
close $file
