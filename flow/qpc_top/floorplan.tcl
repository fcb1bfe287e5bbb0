source $::env(FLOW_DIR)/qpc_top/setup.tcl
read_top_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slice outline from its abstract
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qpc_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "expected eight qpc_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# slice pitch is a whole number of M7 strap pairs, so every slice sees the same taps
set m7_pitch 0.064
set straps_per_slice 18
set pitch_unit [expr {$straps_per_slice * $m7_pitch}]
set channel_min 10.0
set slice_pitch [expr {ceil(($slice_width + $channel_min) / $pitch_unit - 1e-9) * $pitch_unit}]
set channel [expr {$slice_pitch - $slice_width}]
if {$channel > 12.0} {
  error "channel of $channel um is over 12 um"
}
set strap_pitch [expr {$slice_pitch / $straps_per_slice}]

# spine height from the wires that cross its centre, at 55% of the M4 and M6 tracks
set spine_wires [expr {[info exists ::env(TOP_SPINE_WIRES)] ? $::env(TOP_SPINE_WIRES) : 1414}]
set row_height 0.27
set tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set spine [expr {$spine_wires / (0.55 * $tracks_per_um)}]
set spine [expr {ceil($spine / $row_height - 1e-9) * $row_height}]

# die, with edge margins that keep the slices on the strap and row grids
set margin_x [expr {4 * $pitch_unit}]
set margin_y [expr {16 * $row_height}]
set die_width [expr {2 * $margin_x + 3 * $slice_pitch + $slice_width}]
set die_height [expr {2 * $margin_y + 2 * $slice_height + $spine}]
set core_margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

puts [format "floorplan: slice %.3f x %.3f, pitch %.3f, channel %.3f, spine %.2f, die %.3f x %.3f (%.3f:1), M7 strap pitch %.3f" \
  $slice_width $slice_height $slice_pitch $channel $spine $die_width $die_height \
  [expr {$die_width / $die_height}] $strap_pitch]

# slices 0 to 3 in the south row, 4 to 7 in the north row mirrored to face the spine
set south_y $margin_y
set north_y [expr {$margin_y + $slice_height + $spine}]
foreach inst $slices {
  set name [$inst getName]
  if {![regexp {u_slice([0-7])$} $name -> number]} {
    error "unexpected slice instance $name"
  }
  set column [expr {$number % 4}]
  set x [expr {$margin_x + $column * $slice_pitch}]
  if {$number < 4} {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# a row-free margin around each slice
set halo 1.08
foreach inst $slices {
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# top pins by edge
set spine_low [expr {$south_y + $slice_height}]
set spine_high $north_y
set centre [expr {$die_width / 2.0}]
set pins_west [get_ports {tr_*}]
set pins_east [get_ports {be_*}]
set pins_north [get_ports {fab_*}]
set pins_admin [get_ports {adm_*}]
set pins_ring [get_ports {ring_in_* ring_out_*}]
set pins_test [get_ports {core_clk ring_clk scan_clk core_rst_n ring_rst_n test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $pins_west -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names $pins_east -region right:$spine_low-$spine_high
set_io_pin_constraint -pin_names $pins_north -region top:[expr {$centre - 60}]-[expr {$centre + 60}]
set_io_pin_constraint -pin_names $pins_test -region bottom:[expr {$centre - 5}]-[expr {$centre + 5}]
set_io_pin_constraint -pin_names $pins_admin -region bottom:[expr {$centre - 70}]-[expr {$centre - 6}]
set_io_pin_constraint -pin_names $pins_ring -region bottom:[expr {$centre + 6}]-[expr {$centre + 30}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

write_db $::env(TOP_OUT_DIR)/floorplan.odb
write_def $::env(TOP_OUT_DIR)/floorplan.def
