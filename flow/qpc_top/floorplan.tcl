source [file join [file dirname [info script]] setup.tcl]

flow_read_physical
flow_read_timing slow
flow_read_netlist [flow_env FLOW_NETLIST] $top
flow_read_constraints [flow_env FLOW_SDC]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [top_slices]
if {[llength $slices] != 8} {
  error "expected eight qpc_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# slice pitch of whole M7 strap pairs on the track grid, so that every slice sees the same taps
set pitch_unit [expr {$straps_per_slice * $m7_track}]
set slice_pitch [expr {ceil(($slice_width + $channel_least) / $pitch_unit - 1e-9) * $pitch_unit}]
set channel [expr {$slice_pitch - $slice_width}]
if {$channel > $channel_most} {
  error "channel of $channel um is over $channel_most um"
}

# spine from the wires that cross its centre, at the planned share of the M4 and M6 tracks
set tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set spine_least [expr {$spine_wires / ($spine_track_use * $tracks_per_um)}]

# rows of slices on the routing grids: the south row on the M4 and M6 tracks, the mirrored
# north row on the M4 tracks alone, because mirroring moves M4 and M6 out of step by 8 nm;
# the spine is rounded up to put the north row there
set row_height 0.27
set margin_x [expr {4 * $pitch_unit}]
set south_y [expr {ceil(16 * $row_height / 0.192) * 0.192}]
set north_top [expr {round(ceil(($south_y + 2 * $slice_height + $spine_least) * $dbu))}]
set north_top [expr {$north_top + (24 - $north_top % 48) % 48}]
set north_y [expr {$north_top / double($dbu) - $slice_height}]
set spine [expr {$north_y - $south_y - $slice_height}]
set die_width [expr {2 * $margin_x + 3 * $slice_pitch + $slice_width}]
set die_height [expr {$north_y + $slice_height + $south_y}]
set core_margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [flow_env PLATFORM_DIR]/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts [format "floorplan: slice %.3f x %.3f, pitch %.3f, channel %.3f, spine %.2f, die %.3f x %.3f (%.3f:1)" \
  $slice_width $slice_height $slice_pitch $channel $spine $die_width $die_height [expr {$die_width / $die_height}]]

# slices 0 to 3 in the south row, 4 to 7 in the north row mirrored to face the spine
foreach inst $slices {
  set name [$inst getName]
  if {![regexp {u_slice([0-7])$} $name -> number]} {
    error "unexpected slice instance $name"
  }
  set x [expr {$margin_x + ($number % 4) * $slice_pitch}]
  if {$number < 4} {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# slice pins on the top's tracks
set off_track {}
foreach layer {M3 M4 M5 M6} {
  set horizontal [expr {$layer in {M4 M6}}]
  set tracks {}
  foreach track [flow_tracks $layer $horizontal] {
    dict set tracks $track 1
  }
  set missed 0
  foreach inst $slices {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer box
        if {[$shape_layer getName] ne $layer} {
          continue
        }
        set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {![dict exists $tracks $centre]} {
          incr missed
        }
      }
    }
  }
  dict set off_track $layer $missed
}
puts "slice pins off the top's tracks: $off_track"
foreach layer {M3 M5} {
  if {[dict get $off_track $layer]} {
    flow_fault "[dict get $off_track $layer] spine pins of the slices are off the $layer tracks"
  }
}

# The rows between the slices and the die's north and south edges are kept from global
# placement. A port register placed there beside its pin put its logic in the spine and its
# path through the centre channel three times. The blockage is soft, so that the buffers of
# the ports and their repair still stand beside the pins and drive the long wires.
foreach box [list [list 0 0 [expr {round($die_width * $dbu)}] [expr {round($south_y * $dbu)}]] \
    [list 0 $north_top [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]] {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}

# halos that take the rows out of the channels, which carry the wires to the north and south
# pins and the chains between slices, and leave a margin along the spine
set halo_x [expr {int(floor($channel / 2.0 * $dbu))}]
set halo_y [expr {round($slice_halo * $dbu)}]
foreach inst $slices {
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {$halo_x / double($dbu)}] -halo_width_y $slice_halo

source [file join [file dirname [info script]] pdn.tcl]

# top pins by edge, the clocks, resets and test at the south end of the centre channel
set spine_low [expr {$south_y + $slice_height}]
set spine_high $north_y
set centre [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [get_ports {tr_*}] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [get_ports {be_*}] -region right:$spine_low-$spine_high
set_io_pin_constraint -pin_names [get_ports {fab_*}] -region top:[expr {$centre - 60}]-[expr {$centre + 60}]
set_io_pin_constraint -pin_names [get_ports {core_clk ring_clk scan_clk core_rst_n ring_rst_n test_mode scan_en scan_in* scan_out*}] \
  -region bottom:[expr {$centre - 5}]-[expr {$centre + 5}]
set_io_pin_constraint -pin_names [get_ports {adm_*}] -region bottom:[expr {$centre - 70}]-[expr {$centre - 6}]
set_io_pin_constraint -pin_names [get_ports {ring_in_* ring_out_*}] -region bottom:[expr {$centre + 6}]-[expr {$centre + 30}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

flow_scan_swap scan_en $scan_skip
global_connect

flow_check_macros
flow_check_supplies
flow_report_area floorplan
flow_save floorplan
flow_finish
