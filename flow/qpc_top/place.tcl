source [file join [file dirname [info script]] setup.tcl]

flow_read_physical
flow_read_timing slow
flow_load floorplan
flow_read_constraints [flow_env FLOW_SDC]
flow_set_wires

# global placement, timed against the tree still to be built
global_placement -timing_driven -routability_driven -virtual_cts -density $place_density -pad_left 1 -pad_right 1

# the top's scan flops in eight bands along the spine; each chain takes the flops of its band
# west of the centre from its scan_in pin westward to slice 0, and those east of the centre
# from slice 7 back to its scan_out pin, so that no port meets a slice pin without a flop
set block [ord::get_db_block]
set centre [expr {[[$block getDieArea] xMax] / 2}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set first_slice [$block findInst u_slice0]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set east {}
  set west {}
  foreach flop [lrange $flops $first $last] {
    if {[lindex $flop 1] >= $centre} {
      lappend east $flop
    } else {
      lappend west $flop
    }
  }
  set segments [list \
    [lsort -integer -decreasing -index 1 $west] [$block findBTerm "scan_in\[$chain\]"] [$first_slice findITerm "scan_in\[$chain\]"] \
    [lsort -integer -decreasing -index 1 $east] [$block findBTerm "scan_out\[$chain\]"] [$block findBTerm "scan_out\[$chain\]"]]
  foreach {band source sink} $segments {
    set net [$source getNet]
    $sink disconnect
    if {$sink eq $source} {
      # the net from slice 7 would keep the port's name and read as a second driver of the port
      $net rename "slice7_scan_out_$chain"
    }
    foreach flop $band {
      set inst [lindex $flop 0]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $net
      set net [flow_scan_output $inst]
    }
    $sink connect $net
  }
}
puts "scan: $total top flops on $scan_chains chains, before slice 0 and after slice 7"

# a buffer on every port, so that no port meets logic directly
buffer_ports

# electrical repair and legal sites
# test_mode and scan_en are held by case analysis, and their nets are repaired all the same
estimate_parasitics -placement
repair_design -case_ports
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
detailed_placement

flow_check_placement place
flow_check_macros
flow_check_supplies
flow_check_unconstrained place
estimate_parasitics -placement
flow_report_timing place
flow_report_area place

# nets across the centre of the die, against the figure the spine was sized for
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sides {}
  foreach iterm [$net getITerms] {
    dict set sides [expr {[[$iterm getBBox] xMin] < $centre}] 1
  }
  foreach bterm [$net getBTerms] {
    dict set sides [expr {[[$bterm getBBox] xMin] < $centre}] 1
  }
  incr crossing [expr {[dict size $sides] == 2}]
}
set summary [open $::flow_out/place.summary a]
puts $summary "place: $crossing nets across the centre, spine sized for $spine_wires"
close $summary

flow_save place
flow_finish
