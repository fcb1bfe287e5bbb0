# scan flops, chains, enable tree and spare cells, by odb

proc flow_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

proc flow_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# DFFHQNx1..3 become SDFHx1..3 of the same threshold voltage, which has two pins more, so
# each flop is made again under its own name with its D, CLK and QN nets. Flops with an
# asynchronous control have no scan twin and stay.
proc flow_scan_swap {scan_enable {skip {}}} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $cell -> drive vt]} {
      if {[regexp {^DFF} $cell]} {
        incr kept
      }
      continue
    }
    set name [$inst getName]
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [flow_master SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $kept flops kept"
  return $swapped
}

# chains in horizontal bands of equal flop count, each running west to east, so that
# scan_in enters on the west edge and scan_out leaves on the east edge
proc flow_scan_stitch {count {input scan_in} {output scan_out}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lsort -integer -index 1 [lrange $flops $first $last]]

    set net [[$block findBTerm "$input\[$chain\]"] getNet]
    foreach flop $band {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [flow_scan_output $inst]
    }

    # the port leaves its tie or constant driver for the end of the chain
    set port [$block findBTerm "$output\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[flow_unloaded $driver]} {
          odb::dbInst_destroy $driver
        }
      }
      $port disconnect
      if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
      }
    }
    $port connect $net
    lappend lengths [llength $band]
  }
  puts "scan: $count chains of [join $lengths {, }] flops"
}

proc flow_scan_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [flow_net "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc flow_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# a buffer tree on a placed net of many loads: loads are split in halves across the longer
# side until a group fits the fanout, each group gets a buffer at its centre, and the buffers
# are grouped again the same way up to the driver
proc flow_buffer_tree {net_name cell fanout} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [flow_located $iterm]
    }
  }
  set level 0
  set buffers 0
  while {[llength $loads] > $fanout} {
    set next {}
    foreach group [flow_split $loads $fanout] {
      set name "${net_name}_tree${level}_[llength $next]"
      regsub -all {[\[\]]} $name _ name
      set buffer [odb::dbInst_create $block [flow_master $cell] ${name}_buffer]
      set output [flow_net ${name}_net]
      set x 0
      set y 0
      foreach load $group {
        lassign $load iterm lx ly
        $iterm disconnect
        $iterm connect $output
        incr x $lx
        incr y $ly
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [flow_buffer_pin $buffer OUTPUT] connect $output
      set input [flow_buffer_pin $buffer INPUT]
      $input connect $net
      lappend next [list $input $x $y]
      incr buffers
    }
    set loads $next
    incr level
  }
  puts "tree: $buffers buffers of $cell on $net_name in $level levels"
}

proc flow_buffer_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
}

proc flow_located {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc flow_split {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [flow_split [lrange $sorted 0 [expr {$half - 1}]] $fanout] [flow_split [lrange $sorted $half end] $fanout]
}

# spare gates and scan flops around the middle of a unit, for a later metal and placement ECO.
# Gate inputs and flop data are tied low; the flops take the clock net of the unit's own
# flops so that the tree builder gives them a leaf, and they are left free of dont_touch,
# which would stop the tree builder.
proc flow_add_spares {prefix gates flops scan_enable} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  set count 0
  set clock NULL
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
    if {$clock eq "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
      set clock [[$inst findITerm CLK] getNet]
    }
  }
  if {!$count || $clock eq "NULL"} {
    error "no placed flops under $prefix for the spares"
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]

  set tie [odb::dbInst_create $block [flow_master TIELOx1_ASAP7_75t_R] spare_tie]
  set low [flow_net spare_low]
  [flow_buffer_pin $tie OUTPUT] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set enable [[$block findBTerm $scan_enable] getNet]

  set step [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
  set index 0
  foreach {cell number} [concat $gates $flops] {
    for {set copy 0} {$copy < $number} {incr copy} {
      set inst [odb::dbInst_create $block [flow_master $cell] spare_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK {$iterm connect $clock}
          SE {$iterm connect $enable}
          SI {}
          default {$iterm connect $low}
        }
      }
      set column [expr {$index % 6 - 3}]
      set row [expr {$index / 6 - 2}]
      $inst setLocation [expr {$x + $column * 3 * $step}] [expr {$y + $row * $step}]
      $inst setPlacementStatus PLACED
      if {![string match SDF* $cell]} {
        set_dont_touch [$inst getName]
      }
      incr index
    }
  }
  puts "spares: $index cells around [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]"
}
