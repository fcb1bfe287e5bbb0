# flow library shared by qpc_slice and qpc_top
# make passes the kit views, the design and the build folder in the environment

proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set ::flow_out [flow_env FLOW_OUT build]
set ::flow_faults {}
file mkdir $::flow_out

proc flow_fault {text} {
  puts "flow fault: $text"
  lappend ::flow_faults $text
}

# stops the step with an error when any check of the step failed
proc flow_finish {} {
  if {[llength $::flow_faults]} {
    puts "[llength $::flow_faults] flow faults:"
    foreach fault $::flow_faults {
      puts "  $fault"
    }
    exit 1
  }
}

# views

proc flow_read_physical {} {
  read_lef [flow_env TECH_LEF]
  foreach lef [concat [flow_env CELL_LEFS] [flow_env MACRO_LEFS] [flow_env BLOCK_LEFS]] {
    read_lef $lef
  }
}

# slow for setup, fast for hold, typical for views; the macros have one typical view, read in each
proc flow_read_timing {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set libs [flow_env [dict get {slow LIB_SLOW typical LIB_TYPICAL fast LIB_FAST} $corner]]
    foreach lib [concat $libs [flow_env MACRO_LIBS] [flow_env BLOCK_LIBS_[string toupper $corner]]] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use [flow_env DONT_USE]
}

proc flow_read_netlist {netlist top} {
  read_verilog $netlist
  link_design $top
}

# platform wire values, with clock nets on M5 rather than the platform's average
proc flow_set_wires {} {
  source [flow_env PLATFORM_DIR]/setRC.tcl
  set_wire_rc -clock -layer M5
}

# constraints, with every query that finds nothing counted as a fault
proc flow_read_constraints {sdc} {
  set ::flow_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_plain_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::flow_unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_plain_$query ::$query
  }
  if {$failed} {
    flow_fault "constraints $sdc: $message"
  }
  foreach query $::flow_unmatched {
    flow_fault "constraint matches nothing: [string range $query 0 120]"
  }
}

# stages

proc flow_save {stage} {
  write_db $::flow_out/$stage.odb
  write_def $::flow_out/$stage.def
  write_verilog $::flow_out/$stage.v
  write_sdc $::flow_out/$stage.sdc
}

proc flow_load {stage} {
  read_db $::flow_out/$stage.odb
}

# reports

proc flow_report_timing {stage} {
  set report $::flow_out/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay max -format end -group_path_count 200 >> $report
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set summary [format "%s: worst setup slack %.1f ps, total negative slack %.1f ps" $stage \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
  puts $summary
  set handle [open $::flow_out/$stage.summary a]
  puts $handle $summary
  close $handle
}

proc flow_report_area {stage} {
  report_design_area
  set handle [open $::flow_out/$stage.summary a]
  puts $handle "$stage: [flow_utilization]"
  close $handle
}

proc flow_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0.0
  set macros 0.0
  set count 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  format "%d cells of %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%, SLVT %.1f%% of cells" \
    $count $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}] [expr {100.0 * $slvt / max(1, $count)}]
}

# checks

proc flow_check_unconstrained {stage} {
  set report $::flow_out/$stage.unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    flow_fault "unconstrained endpoints or unclocked registers, see $report"
  }
}

proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      flow_fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fault "macro $name lies outside the core"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        flow_fault "macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# every supply pin of every instance on a supply net that carries wires
proc flow_check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || ![llength [$net getSWires]]} {
        if {$open < 10} {
          flow_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a built supply net"
        }
        incr open
      }
    }
  }
  if {$open >= 10} {
    flow_fault "$open supply pins in all are not on a built supply net"
  }
}

proc flow_check_placement {stage} {
  if {[catch {check_placement -report_file_name $::flow_out/$stage.placement.rpt} message]} {
    flow_fault "illegal placement: $message"
  }
}

# pins in the committed order, spread along each edge with a gap between groups

proc flow_pin_groups {file} {
  set groups {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set ports {}
    foreach word [lrange $line 1 end] {
      if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
          lappend ports "$name\[$bit\]"
        }
      } else {
        lappend ports $word
      }
    }
    lappend groups [lindex $line 0] $ports
  }
  close $handle
  return $groups
}

proc flow_tracks {layer_name horizontal} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$horizontal} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# edge layers: {north {M3 M5} west {M4 M6} ...}; margin and gap in um; spans {west {low high} ..}
# in um narrow an edge to the stretch between low and high
proc flow_place_pins {file edge_layers margin gap {spans {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set edges {}
  foreach {edge ports} [flow_pin_groups $file] {
    dict lappend edges $edge $ports
  }
  set placed {}
  dict for {edge groups} $edges {
    set horizontal [expr {$edge in {west east}}]
    set low [expr {($horizontal ? [$die yMin] : [$die xMin]) + $margin * $dbu}]
    set high [expr {($horizontal ? [$die yMax] : [$die xMax]) - $margin * $dbu}]
    if {[dict exists $spans $edge]} {
      lassign [dict get $spans $edge] from to
      set low [expr {max($low, round($from * $dbu))}]
      set high [expr {min($high, round($to * $dbu))}]
    }
    set count 0
    foreach ports $groups {
      incr count [llength $ports]
    }
    set gaps [expr {[llength $groups] - 1}]
    set pitch [expr {double($high - $low - $gaps * $gap * $dbu) / max(1, $count - 1 + $gaps)}]
    set pitch [expr {min($pitch, double($high - $low) / max(1, $count + $gaps))}]
    set layers [dict get $edge_layers $edge]
    set tracks {}
    foreach layer $layers {
      lappend tracks [flow_tracks $layer [expr {!$horizontal}]]
    }
    set used {}
    set place $low
    set index 0
    foreach ports $groups {
      foreach port $ports {
        set which [expr {$index % [llength $layers]}]
        set layer [lindex $layers $which]
        set taken [expr {[dict exists $used $layer] ? [dict get $used $layer] : {}}]
        set position [flow_free_track [lindex $tracks $which] $place $taken]
        dict lappend used $layer $position
        set at [expr {$position / double($dbu)}]
        switch $edge {
          north {set location [list $at [expr {[$die yMax] / double($dbu)}]]}
          south {set location [list $at [expr {[$die yMin] / double($dbu)}]]}
          west {set location [list [expr {[$die xMin] / double($dbu)}] $at]}
          east {set location [list [expr {[$die xMax] / double($dbu)}] $at]}
        }
        if {[$block findBTerm $port] eq "NULL"} {
          flow_fault "pin order names $port, which the design lacks"
        } else {
          place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
          lappend placed $port
        }
        set place [expr {$place + $pitch}]
        incr index
      }
      set place [expr {$place + $gap * $dbu}]
    }
  }
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND" && [$bterm getName] ni $placed} {
      flow_fault "port [$bterm getName] is missing from the pin order"
    }
  }
}

# nearest track to the wanted place that no pin on the layer holds yet
proc flow_free_track {tracks wanted used} {
  set best ""
  foreach track $tracks {
    if {$track in $used} {
      continue
    }
    if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} {
      set best $track
    }
    if {$track > $wanted && $best ne ""} {
      break
    }
  }
  return $best
}

proc flow_report_hold {stage} {
  set report $::flow_out/$stage.hold.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $report
  set summary [format "%s: worst hold slack %.1f ps, total negative hold slack %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $summary
  set handle [open $::flow_out/$stage.summary a]
  puts $handle $summary
  close $handle
}

# clock tree

# the clock pins of every macro leave their nets; returns {iterm net ..}
proc flow_detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend detached $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# Each macro gets a buffer of its own beside its clock pins, since the clock pins of a context
# macro load 25 fF each. The macros of one clock net are fed from a branch of their own: a
# buffer at their centre, on the net that they stood on before the tree was built. The branch
# thus loads that net, the root of the register tree, with one buffer input, which delays every
# register alike, and it leaves the tree's lower levels as they were balanced. A macro is then
# clocked some levels ahead of the flops that drive it, so its 50 ps input hold is met by clock
# arrival rather than by delay cells in the channels.
proc flow_attach_macro_clocks {detached cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach {iterm original} $detached {
    dict lappend macros [$iterm getInst] $iterm $original
  }
  set branches {}
  dict for {macro pins} $macros {
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name [regsub -all {[\[\]\\.]} [$macro getName] _]
    set buffer [odb::dbInst_create $block [flow_master $cell] ${name}_clock_buffer]
    set output [flow_net ${name}_clock]
    [flow_buffer_pin $buffer OUTPUT] connect $output
    $output setSigType CLOCK
    foreach {iterm original} $pins {
      $iterm connect $output
    }
    set macro_box [$macro getBBox]
    set outward [expr {2 * $dbu}]
    set x [expr {$x <= [$macro_box xMin] + $outward ? [$macro_box xMin] - $outward : [$macro_box xMax] + $outward}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict lappend branches [lindex $pins 1] [list $buffer $x $y]
  }
  dict for {original buffers} $branches {
    set x 0
    set y 0
    foreach entry $buffers {
      incr x [lindex $entry 1]
      incr y [lindex $entry 2]
    }
    set x [expr {$x / [llength $buffers]}]
    set y [expr {$y / [llength $buffers]}]
    set name [regsub -all {[\[\]\\.]} [$original getName] _]
    set root [odb::dbInst_create $block [flow_master $cell] ${name}_macro_root]
    set branch [flow_net ${name}_macro_clock]
    $branch setSigType CLOCK
    [flow_buffer_pin $root INPUT] connect $original
    [flow_buffer_pin $root OUTPUT] connect $branch
    foreach entry $buffers {
      [flow_buffer_pin [lindex $entry 0] INPUT] connect $branch
    }
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    puts "cts: [llength $buffers] macros on a branch of [$original getName] from [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }
}

proc flow_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The global route's congestion markers that the database holds, as {x0 y0 x1 y1 tracks} in um.
# They stay in the database, and a global route that stores none leaves those of the last one.
proc flow_overflow_markers {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set markers {}
  foreach category [$block getMarkerCategories] {
    if {[$category getName] ne "Global route"} {
      continue
    }
    foreach kind [$category getMarkerCategories] {
      foreach marker [$kind getMarkers] {
        if {![regexp {capacity:(\d+) usage:(\d+)} [$marker getComment] -> capacity usage]} {
          error "congestion marker without capacity and usage: [$marker getComment]"
        }
        set box [$marker getBBox]
        lappend markers [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [expr {$usage - $capacity}]]
      }
    }
  }
  lsort $markers
}

# overflow in tracks and gcell edges within a box, and in the whole layout with no box
proc flow_overflow_in {markers {area {}}} {
  set tracks 0
  set edges 0
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 excess
    if {$excess <= 0} {
      continue
    }
    if {[llength $area]} {
      lassign $area ax0 ay0 ax1 ay1
      if {!($x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1)} {
        continue
      }
    }
    incr tracks $excess
    incr edges
  }
  list $tracks $edges
}

# global route overflow by macro channel, on the stage's summary line
proc flow_report_overflow {stage} {
  set markers [flow_overflow_markers]
  lassign [flow_overflow_in $markers] tracks edges
  set summary "$stage: global route overflow $tracks tracks in $edges gcell edges; by macro channel"
  foreach channel [flow_macro_channels] {
    lassign $channel name west east x0 y0 x1 y1
    append summary " $name [lindex [flow_overflow_in $markers [list $x0 $y0 $x1 $y1]] 0]"
  }
  puts $summary
  set handle [open $::flow_out/$stage.summary a]
  puts $handle $summary
  close $handle
}

# overflow.txt in the build folder: the markers that the database holds, by macro channel, with
# the global route that wrote them
proc flow_write_overflow {source} {
  set markers [flow_overflow_markers]
  set handle [open $::flow_out/overflow.txt w]
  puts $handle "Global route overflow of [file tail $::flow_out] by macro channel, in tracks over capacity and in gcell edges."
  puts $handle "Source: $source."
  puts $handle ""
  puts $handle [format "%-14s %-28s %-17s %-17s %6s %6s" channel "between macros" "x (um)" "y (um)" tracks edges]
  set channel_tracks 0
  set channel_edges 0
  foreach channel [flow_macro_channels] {
    lassign $channel name west east x0 y0 x1 y1
    lassign [flow_overflow_in $markers [list $x0 $y0 $x1 $y1]] tracks edges
    puts $handle [format "%-14s %-28s %-17s %-17s %6d %6d" $name "$west $east" \
      [format "%.3f-%.3f" $x0 $x1] [format "%.3f-%.3f" $y0 $y1] $tracks $edges]
    incr channel_tracks $tracks
    incr channel_edges $edges
  }
  lassign [flow_overflow_in $markers] tracks edges
  puts $handle [format "%-79s %6d %6d" "every macro channel" $channel_tracks $channel_edges]
  puts $handle [format "%-79s %6d %6d" "whole layout" $tracks $edges]
  close $handle
}

# overflow.txt of an ECO stage, which routes only the nets whose pins changed, from the markers
# that it read with the layout it starts from
proc flow_write_eco_overflow {start_markers rerouted} {
  if {[flow_overflow_markers] eq $start_markers} {
    flow_write_overflow "the last whole global route of the layout that this stage starts from, whose congestion markers the database carries; this stage routes only the $rerouted nets whose pins changed, by an incremental global route that left the markers as they were"
  } else {
    flow_write_overflow "the layout that this stage starts from and this stage's incremental global route of the $rerouted nets whose pins changed, which changed its congestion markers"
  }
}

# The gaps between two macros that face each other with no macro between them, where the gap
# is narrower than the stretch along which they face, as
# {name west_or_south east_or_north x0 y0 x1 y1} in um. The open region between macros at
# opposite edges of the layout is no channel. Names count west to east among the channels
# with the same south edge, at that edge's height.
proc flow_macro_channels {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      regsub {\..*$} [$inst getName] {} short
      lappend macros [list [string map {\\ {}} $short] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  set gaps {}
  foreach first $macros {
    lassign $first first_name ax0 ay0 ax1 ay1
    foreach second $macros {
      lassign $second second_name bx0 by0 bx1 by1
      if {$bx0 > $ax1 && min($ay1, $by1) > max($ay0, $by0)} {
        set box [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        set width [expr {$bx0 - $ax1}]
        set length [expr {min($ay1, $by1) - max($ay0, $by0)}]
      } elseif {$by0 > $ay1 && min($ax1, $bx1) > max($ax0, $bx0)} {
        set box [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        set width [expr {$by0 - $ay1}]
        set length [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
      } else {
        continue
      }
      lassign $box x0 y0 x1 y1
      set between 0
      foreach other $macros {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} {
          set between 1
        }
      }
      if {!$between && $width < $length} {
        lappend gaps [list $y0 $x0 $first_name $second_name $x0 $y0 $x1 $y1]
      }
    }
  }
  set channels {}
  set index 0
  set edge ""
  foreach gap [lsort -real -index 0 [lsort -real -index 1 $gaps]] {
    lassign $gap bottom west first_name second_name x0 y0 x1 y1
    set height [format %.1f $bottom]
    if {$height ne $edge} {
      set edge $height
      set index 0
    }
    lappend channels [list "channel[incr index]@$height" $first_name $second_name $x0 $y0 $x1 $y1]
  }
  return $channels
}

# hand-off views

# an abstract whose blockages stop 50 nm inside the outline, behind the edge pins: as written
# they reach 23 nm past the outline and over the pins, so that every wire into a pin would
# short them
proc flow_write_abstract {path} {
  write_abstract_lef -bloat_occupied_layers $path.full
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set width [expr {[[$block getDieArea] xMax] / $dbu}]
  set height [expr {[[$block getDieArea] yMax] / $dbu}]
  set input [open $path.full]
  set output [open $path w]
  set in_blockage 0
  foreach line [split [read $input] "\n"] {
    if {[string trim $line] eq "OBS"} {
      set in_blockage 1
    } elseif {$in_blockage && [string trim $line] eq "END"} {
      set in_blockage 0
    } elseif {$in_blockage && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      set line [format "     RECT %.3f %.3f %.3f %.3f ;" [expr {max($x0, 0.05)}] [expr {max($y0, 0.05)}] \
        [expr {min($x1, $width - 0.05)}] [expr {min($y1, $height - 0.05)}]]
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $path.full
}

# extracted parasitics for the timer, which takes them only through a SPEF file
proc flow_extract {stage} {
  extract_parasitics -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules
  write_spef $::flow_out/$stage.spef
  read_spef $::flow_out/$stage.spef
}
