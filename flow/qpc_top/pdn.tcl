source [file join [file dirname [info script]] bumps.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pitch of 18 pairs a slice pitch, the first VDD strap 1.872 um into each slice and each VSS
# strap the nearest track short of halfway to the next VDD strap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_x [lsort -real -unique [lmap inst [top_slices] {expr {[lindex [$inst getOrigin] 0] / double($dbu)}}]]
set slice_pitch [expr {[lindex $slice_x 1] - [lindex $slice_x 0]}]
set m7_pitch [expr {$slice_pitch / $straps_per_slice}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_offset [expr {[lindex $slice_x 0] + 1.872 - $core_x}]
set m7_gap [expr {(ceil($m7_pitch / 2 / $m7_track - 1e-6) - 1) * $m7_track}]

# rails and straps of the top's own rows
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch $m7_pitch -offset $m7_offset \
  -spacing [expr {$m7_gap - 0.12}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 8.64 -offset 2.16 -spacing [expr {4.32 - 0.288}]

# mesh over the whole die
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $m7_pitch -offset $m7_offset \
  -spacing [expr {$m7_gap - 0.544}] -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pitched cuts, because the default via arrays break the V6, V7 and V8 spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices join the M7 straps over their M6 supply pins
define_pdn_grid -name slices -macro -cells {qpc_slice} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# the taps on one slice, in its own coordinates, to feed the slice's own drop analysis
set slice [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [top_slices]] 0]
set slice_box [$slice getBBox]
foreach net {VDD VSS} {
  set taps [open $::flow_out/slice_taps_$net.txt w]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > [$slice_box xMin] && $x < [$slice_box xMax] && $y > [$slice_box yMin] && $y < [$slice_box yMax]} {
        puts $taps [format {["M6", %.3f, %.3f],} [expr {($x - [$slice_box xMin]) / double($dbu)}] \
          [expr {($y - [$slice_box yMin]) / double($dbu)}]]
      }
    }
  }
  close $taps
}

# the bumps as points along the M9 straps under each pad, as sign-off takes them
foreach net {VDD VSS} {
  set points [open $::flow_out/bump_points_$net.txt w]
  foreach point [bump_points $net] {
    puts $points [format {["%s", %.3f, %.3f],} {*}$point]
  }
  close $points
}
