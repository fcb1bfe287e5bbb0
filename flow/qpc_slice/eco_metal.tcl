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

# the patch on spare masters, as spare_patch.py writes it
source [file join [file dirname [info script]] eco_edits.tcl]
if {[llength $patch_removes]} {
  error "a metal-only patch removes no cell, and this one names [join $patch_removes {, }]"
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

set touched [dict create]

# A port that the patch gives a new driver keeps its output buffer: the patch's reads of the
# port take the buffer's input, and the buffer's input takes the new net.
set port_buffers {}
foreach port $patch_ports {
  lassign $port name net
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the patch names port $name, which the database lacks"
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "port $name has no output buffer in front of it, which a metal-only patch cannot add"
  }
  set input [$buffer findITerm A]
  dict set net_alias $name [$input getNet]
  dict set net_alias [[$bterm getNet] getName] [$input getNet]
  lappend port_buffers [list $input $net]
}

# free spares by master: gates whose outputs drive nothing, flops whose data input is tied
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+$} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set open 1
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match SDF* $master]} {
      set open 0
    }
    if {[[$iterm getMTerm] getName] eq "D" && ![tied $net]} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $master [$inst getName]
  }
}

# Each patch cell is wanted at the mean place of the drivers of its inputs that the database
# already has, and the nearest free spare of its master takes it. The long wire to a spare then
# hangs on the spare's own output, not on a net of the base that may lie on a tight path.
proc wanted {pins} {
  set x 0.0
  set y 0.0
  set count 0
  foreach {pin name} $pins {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet $name]
    }
    if {$net eq "NULL" || $pin in {Y QN}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [center [$iterm getInst]] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    return [center [find_inst spare_tie]]
  }
  list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

proc take {master place} {
  if {![dict exists $::free $master] || ![llength [dict get $::free $master]]} {
    error "no free spare $master is left: the spare plan lacks it"
  }
  set best ""
  set distance ""
  foreach name [dict get $::free $master] {
    lassign [center [find_inst $name]] x y
    set gap [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$distance eq "" || $gap < $distance} {
      set best $name
      set distance $gap
    }
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  return $best
}

# The new flop is a free spare flop: its clock, scan enable, scan input and output stay where
# they are, so it keeps its clock leaf and chain place, and only its data input leaves the tie.
set taken {}
foreach flop $patch_flops {
  lassign $flop name master data pins
  set spare [take SDFHx1_ASAP7_75t_R [wanted [list D $data]]]
  set inst [find_inst $spare]
  $inst setDoNotTouch 0
  set input [$inst findITerm D]
  touch [$input getNet]
  $input disconnect
  $input connect [find_net $data]
  touch [find_net $data]
  $inst setDoNotTouch 1
  dict for {pin net} $pins {
    if {$pin eq "QN"} {
      dict set net_alias $net [[$inst findITerm QN] getNet]
      touch [[$inst findITerm QN] getNet]
    }
  }
  lappend taken "$spare $name"
}

foreach cell $patch_cells {
  lassign $cell name master family pins
  set spare [take $master [wanted $pins]]
  set inst [find_inst $spare]
  $inst setDoNotTouch 0
  foreach iterm [signal_iterms $inst] {
    touch [$iterm getNet]
    $iterm disconnect
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
    touch [find_net $net]
  }
  $inst setDoNotTouch 1
  lappend taken "$spare $name"
}

foreach connect $patch_connects {
  lassign $connect name pin net
  set inst [find_inst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  touch [find_net $net]
  $inst setDoNotTouch $kept
}
foreach entry $port_buffers {
  lassign $entry input net
  set buffer [$input getInst]
  set kept [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  touch [$input getNet]
  $input disconnect
  $input connect [find_net $net]
  touch [find_net $net]
  $buffer setDoNotTouch $kept
}

# wires of every net whose pins changed go; nets left with no pin are deleted
set rerouted [clear_wires [dict keys $touched]]

# no cell is placed, sized or filled: only the changed nets are routed again
global_route -end_incremental
detailed_route -output_drc [flow_env FLOW_OUT]/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
flow_extract eco_patch
flow_report_timing eco_patch
flow_report_hold eco_patch

# Setup is repaired by the routing alone: pins of like function are swapped and late long nets
# are routed again on faster layers. Hold repair, buffers, sizing and the changes of the clock
# tree that close a near miss would all change cells, so none of them is run.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
if {[sta::worst_slack_cmd max] < 0} {
  repair_routed_timing -setup_margin 0 -skip_hold -skip_design \
    -repair_args {-sequence swap -skip_last_gasp} \
    -extract_args [list -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules]
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
    puts "changed by repair: $name [[$inst getMaster] getName] [$inst getLocation]"
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $cells_before]} {
  flow_fault "the timing repair changed $changed cells, which a metal-only patch may not"
}
flow_check_placement eco

set summary [open [flow_env FLOW_OUT]/eco.summary a]
puts $summary "eco: metal-only patch of [llength $patch_cells] gates and [llength $patch_flops] flops on [llength $taken] spare cells, 0 cells added, removed, moved or resized, $rerouted nets routed again"
close $summary
set report [open [flow_env FLOW_OUT]/eco.cells.txt w]
foreach line $taken {
  puts $report "taken $line"
}
close $report

flow_extract route
flow_report_timing route
flow_report_hold route
flow_report_area route
flow_write_eco_overflow $start_markers $rerouted
flow_save route
flow_finish
