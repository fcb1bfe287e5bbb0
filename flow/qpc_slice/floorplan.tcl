source [file join [file dirname [info script]] setup.tcl]

flow_read_physical
flow_read_timing slow
flow_read_netlist [flow_env FLOW_NETLIST] $top
flow_read_constraints [flow_env FLOW_SDC]

# outline, with the core on the die so that macros sit on the outer edge
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source [flow_env PLATFORM_DIR]/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macros_of {cell} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc snap {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set contexts [macros_of fakeregfile_128x64]
set tags [macros_of fakeram7_128x64]
set slots [macros_of fakeram7_256x32]
if {[llength $contexts] != 8 || [llength $tags] != 1 || [llength $slots] != 1} {
  error "expected 8 context, 1 tag and 1 slot macro, found [llength $contexts], [llength $tags], [llength $slots]"
}

# context row along the south edge: four pairs, the west macro of each mirrored so that both
# pin edges (west in R0) face the channel between them, and every macro flipped about x so that
# its read data pins, at the foot of its pin edge in R0, face the logic above the row
lassign [macro_size [lindex $contexts 0]] context_width context_height
set pair_width [expr {2 * $context_width + $pair_channel}]
set pair_pitch [expr {($die_width - $pair_width) / 3.0}]
# flipped about x, the macro's pins fall halfway between M4 tracks, and half an M4 pitch up puts
# them back on
set context_y 0.024
set pair_index 0
foreach pair $context_pairs {
  set west [snap [expr {$pair_index * $pair_pitch}] $macro_grid_x]
  set east [snap [expr {$west + $context_width + $pair_channel}] $macro_grid_x]
  place_macro -macro_name [lindex $contexts [lindex $pair 0]] -location [list $west $context_y] -orientation R180 -exact
  place_macro -macro_name [lindex $contexts [lindex $pair 1]] -location [list $east $context_y] -orientation MX -exact
  incr pair_index
}

# tag macro at the west edge and slot macro at the east edge, above the row, pins facing inward
set side_y [snap [expr {$context_height + 2 * $macro_halo_y + 2.0}] $macro_grid_y]
place_macro -macro_name [lindex $tags 0] -location [list 0 $side_y] -orientation MY -exact
lassign [macro_size [lindex $slots 0]] slot_width slot_height
place_macro -macro_name [lindex $slots 0] -location [list [snap [expr {$die_width - $slot_width}] $macro_grid_x] $side_y] -orientation R0 -exact

# keep-outs: the halo of each macro, with its rows cut and a placement blockage over it
foreach name [concat $contexts $tags $slots] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set x [expr {round($macro_halo_x * $dbu)}]
  set y [expr {round($macro_halo_y * $dbu)}]
  odb::dbBox_create $inst $x $y $x $y
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source [file join [file dirname [info script]] pdn.tcl]

# chain pins beside the logic, above the side macros, so that neighbouring slices join straight across the channel
set side_top [expr {$side_y + max([lindex [macro_size [lindex $tags 0]] 1], $slot_height) + $macro_halo_y}]
flow_place_pins $pin_order $pin_layers $pin_margin $pin_group_gap [list west [list $side_top $die_height] east [list $side_top $die_height]]

flow_scan_swap scan_en
global_connect

flow_check_macros
flow_check_supplies
flow_report_area floorplan
flow_save floorplan
flow_finish
