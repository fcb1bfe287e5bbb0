# flip-chip bumps, VDD and VSS in a checkerboard over the whole die
set bump_pitch 40.0
set bump_pad 16.0

# M8 and M9 alternate VDD and VSS so that every pad covers two straps of its own net
set m8_width 1.6
set m8_pitch 8.0
set m8_offset 1.0
set m9_width 1.6
set m9_pitch 8.0
set m9_offset 1.0

proc bump_sites {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set columns [expr {int(($width - $::bump_pad) / $::bump_pitch) + 1}]
  set rows [expr {int(($height - $::bump_pad) / $::bump_pitch) + 1}]
  set x0 [expr {($width - ($columns - 1) * $::bump_pitch) / 2.0}]
  set y0 [expr {($height - ($rows - 1) * $::bump_pitch) / 2.0}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
      lappend sites [list $net [expr {$x0 + $column * $::bump_pitch}] [expr {$y0 + $row * $::bump_pitch}]]
    }
  }
  return $sites
}

# one source of pad size a bump
proc write_bump_sources {net volts path} {
  set file [open $path w]
  foreach site [bump_sites] {
    lassign $site site_net x y
    if {$site_net eq $net} {
      puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $::bump_pad $volts]
    }
  }
  close $file
}

# the same bumps as points every 2 um along the M9 straps under each pad
proc bump_points {net} {
  set points {}
  foreach site [bump_sites] {
    lassign $site site_net x y
    if {$site_net ne $net} {
      continue
    }
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($centre - $x) > $::bump_pad / 2.0} {
          continue
        }
        for {set step -7} {$step <= 7} {incr step 2} {
          lappend points [list M9 $centre [expr {$y + $step}]]
        }
      }
    }
  }
  return $points
}
