source [file join [file dirname [info script]] setup.tcl]

flow_read_physical
flow_read_timing {slow fast}
read_db [flow_env ECO_BASE_DB]
set ::clock_tree_built 1
flow_read_constraints [flow_env FLOW_SDC]
flow_set_wires
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_markers [flow_overflow_markers]

global_route -start_incremental
remove_fillers

# the patch, as eco_patch.py writes it
source [file join [file dirname [info script]] eco_edits.tcl]

proc cell_family {master} {
  regsub {x[0-9p]+(f|DC)?_ASAP7_75t_\w+$} $master {} family
  return $family
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Each new cell is wanted at the mean place of the old pins on its nets, and of the other new
# cells there, found by a few rounds of averaging.
set touched [dict create]
set net_places [dict create]
foreach connect $patch_connects {
  lassign $connect inst pin net
  dict lappend net_places $net [center [find_inst $inst]]
}
set new_nets [dict create]
foreach cell [concat $patch_cells $patch_flops] {
  foreach {pin net} [lindex $cell end] {
    dict lappend new_nets [lindex $cell 0] $net
    set existing [$block findNet [string map {[ \\[ ] \\]} $net]]
    if {$existing eq "NULL"} {
      set existing [$block findNet $net]
    }
    if {$existing ne "NULL" && ![dict exists $net_places $net]} {
      foreach iterm [$existing getITerms] {
        dict lappend net_places $net [center [$iterm getInst]]
      }
    }
  }
}
foreach flop $patch_flops {
  lassign $flop name master data pins
  dict lappend new_nets $name $data
}
set wanted [dict create]
for {set round 0} {$round < 8} {incr round} {
  set next [dict create]
  dict for {name nets} $new_nets {
    set x 0.0
    set y 0.0
    set count 0
    foreach net $nets {
      set places [expr {[dict exists $net_places $net] ? [dict get $net_places $net] : {}}]
      dict for {other other_nets} $new_nets {
        if {$other ne $name && $net in $other_nets && [dict exists $wanted $other]} {
          lappend places [dict get $wanted $other]
        }
      }
      foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
        incr count
      }
    }
    if {$count} {
      dict set next $name [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
  set wanted $next
}

# spare cells and the cells that the patch leaves without loads, by function, for reuse
set reusable [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+$} [$inst getName]]} {
    dict lappend reusable [cell_family [[$inst getMaster] getName]] [$inst getName]
  }
}
foreach name $patch_removes {
  dict lappend reusable [cell_family [[[find_inst $name] getMaster] getName]] $name
}
set reach [expr {[flow_env ECO_REACH 15] * $dbu}]

proc nearest {family place {limit ""}} {
  if {![dict exists $::reusable $family]} {
    return ""
  }
  set best ""
  set distance ""
  foreach name [dict get $::reusable $family] {
    lassign [center [find_inst $name]] x y
    set gap [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$distance eq "" || $gap < $distance} {
      set best $name
      set distance $gap
    }
  }
  if {$best eq "" || ($limit ne "" && $distance > $limit)} {
    return ""
  }
  dict set ::reusable $family [lsearch -all -inline -not -exact [dict get $::reusable $family] $best]
  return $best
}

proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    touch [$iterm getNet]
    $iterm disconnect
  }
}

# New flops take the place, clock leaf and chain position of the nearest spare flop: its
# output stays on the chain, and its tie cell is removed.
set added {}
set reused {}
set removed {}
foreach flop $patch_flops {
  lassign $flop name master data pins
  set place [expr {[dict exists $wanted $name] ? [dict get $wanted $name] : [center [find_inst spare_tie]]}]
  set spare [nearest [cell_family SDFHx1_ASAP7_75t_R] $place]
  if {$spare eq ""} {
    error "no spare flop left for $name"
  }
  set old [find_inst $spare]
  set nets [dict create]
  foreach iterm [$old getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set location [$old getLocation]
  set orient [$old getOrient]
  set spare_master [$old getMaster]
  set ties {}
  foreach iterm [[dict get $nets D] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  release $old
  odb::dbInst_destroy $old
  foreach tie $ties {
    lappend removed [$tie getName]
    release $tie
    odb::dbInst_destroy $tie
  }
  set inst [odb::dbInst_create $block $spare_master $name]
  # the orientation goes first, since a flip after the location moves the cell off its site
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach pin {CLK SE SI QN} {
    [$inst findITerm $pin] connect [dict get $nets $pin]
    touch [dict get $nets $pin]
  }
  dict for {pin net} $pins {
    if {$pin eq "QN"} {
      dict set net_alias $net [dict get $nets QN]
    }
  }
  [$inst findITerm D] connect [find_net $data]
  touch [find_net $data]
  lappend reused "$name from $spare"
}

# gates: a spare or a freed cell of the same function within reach, else a new cell
foreach cell $patch_cells {
  lassign $cell name master family pins
  set place [expr {[dict exists $wanted $name] ? [dict get $wanted $name] : [center [find_inst spare_tie]]}]
  set old [nearest $family $place $reach]
  if {$old ne ""} {
    set inst [find_inst $old]
    release $inst
    lappend reused "$name as $old"
  } else {
    set inst [odb::dbInst_create $block [flow_master $master] $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    lappend added $name
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
    touch [find_net $net]
  }
}

foreach connect $patch_connects {
  lassign $connect name pin net
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  touch [find_net $net]
}
foreach port $patch_ports {
  lassign $port name net
  set bterm [$block findBTerm $name]
  touch [$bterm getNet]
  $bterm disconnect
  $bterm connect [find_net $net]
}

# cells that no longer drive anything and were not taken again
foreach name $patch_removes {
  set inst [find_inst $name]
  if {[lsearch -glob $reused "* as $name"] >= 0} {
    continue
  }
  release $inst
  lappend removed $name
  odb::dbInst_destroy $inst
}

# wires of every net whose pins changed go, and nets left with no pin are deleted
set rerouted [clear_wires [dict keys $touched]]
global_connect

# only the new cells are placed; the others are held where they stand
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

detailed_route -output_drc [flow_env FLOW_OUT]/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
flow_extract eco_patch
flow_report_timing eco_patch
flow_report_hold eco_patch

# Setup and hold are repaired on the extracted wires where the patch left less than the
# flow's margins. Setup repair only sizes cells and swaps their threshold voltage, so that no
# cell is added for it and none moves but those that grow.
if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $setup_margin] || [sta::worst_slack_cmd min] < 0} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin 0 -skip_design -skip_layers \
    -repair_args {-sequence {size vt_swap}} -hold_args {-skip_cell_moves} \
    -extract_args [list -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules]
}

filler_placement $fill_cells
global_connect
flow_check_placement eco

set summary [open [flow_env FLOW_OUT]/eco.summary a]
puts $summary "eco: patch of [llength $patch_cells] gates and [llength $patch_flops] flops: [llength $added] cells added, [llength $reused] spare or freed cells taken, [llength $removed] cells removed, $rerouted nets routed again"
close $summary
set report [open [flow_env FLOW_OUT]/eco.cells.txt w]
foreach name $added {
  puts $report "added $name"
}
foreach line $reused {
  puts $report "reused $line"
}
foreach name $removed {
  puts $report "removed $name"
}
close $report

flow_extract route
flow_report_timing route
flow_report_hold route
flow_report_area route
flow_write_eco_overflow $start_markers $rerouted
flow_save route
flow_finish
