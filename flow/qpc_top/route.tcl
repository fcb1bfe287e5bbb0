source [file join [file dirname [info script]] setup.tcl]

flow_read_physical
flow_read_timing {slow fast}
flow_load [flow_env ROUTE_FROM cts]
set ::clock_tree_built 1
top_define_modes
top_read_constraints
top_set_wires

# The slice's M1 and M2 rails on its outline reach 9 nm past it, and its abstract does not show
# them, so a strip 50 nm wide around each slice is closed to the top's wires on those layers.
set block [ord::get_db_block]
set strip [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
foreach inst [top_slices] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach layer {M1 M2} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbObstruction_create $block $tech_layer [expr {$x0 - $strip}] [expr {$y0 - $strip}] $x1 $y0
    odb::dbObstruction_create $block $tech_layer $x0 $y1 [expr {$x1 + $strip}] [expr {$y1 + $strip}]
    odb::dbObstruction_create $block $tech_layer [expr {$x0 - $strip}] $y0 $x0 [expr {$y1 + $strip}]
    odb::dbObstruction_create $block $tech_layer $x1 [expr {$y0 - $strip}] [expr {$x1 + $strip}] $y1
  }
}

# The slice's M5 straps run 23 nm past its outline at both ends, which its abstract does not
# show, and top wires that ended beside them broke the M5 end-of-line spacing. Each strap end
# outside a slice is closed to the top's wires on M5.
set handle [open [flow_env SLICE_DEF]]
set strap_ends {}
set slice_height [[[lindex [top_slices] 0] getBBox] getDY]
while {[gets $handle line] >= 0} {
  if {[regexp {M5 (\d+) \+ SHAPE STRIPE \( (\d+) (-?\d+) \) \( (\d+) (-?\d+) \)} $line -> width x y0 - y1]} {
    if {$y0 < 0} {
      lappend strap_ends [list [expr {$x - $width / 2}] $y0 [expr {$x + $width / 2}] 0]
    }
    if {$y1 > $slice_height} {
      lappend strap_ends [list [expr {$x - $width / 2}] $slice_height [expr {$x + $width / 2}] $y1]
    }
  }
}
close $handle
set tech_m5 [[ord::get_db_tech] findLayer M5]
foreach inst [top_slices] {
  set box [$inst getBBox]
  foreach end $strap_ends {
    lassign $end x0 y0 x1 y1
    if {[$inst getOrient] eq "R0"} {
      odb::dbObstruction_create $block $tech_m5 [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
        [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]
    } else {
      odb::dbObstruction_create $block $tech_m5 [expr {[$box xMin] + $x0}] [expr {[$box yMax] - $y1}] \
        [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y0}]
    }
  }
}
puts "route: [llength $strap_ends] strap ends of each slice closed on M5"

# global routes, with the platform's derating of every layer
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::flow_out/route.congestion.rpt -allow_congestion -verbose

# use of the spine's horizontal layers where they cross the centre of the die
set dbu [$block getDbUnitsPerMicron]
set centre [expr {[[$block getDieArea] xMax] / 2}]
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach inst [top_slices] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set summary [open $::flow_out/route.summary a]
foreach layer {M2 M4 M6} {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set tracks [expr {($spine_high - $spine_low) / $pitch}]
  set nets 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] eq $layer && [$box xMin] < $centre && [$box xMax] > $centre
          && [$box yMax] > $spine_low && [$box yMin] < $spine_high} {
        incr nets
        break
      }
    }
  }
  puts $summary [format "route: %s across the centre of the spine, %d nets on %d tracks (%.0f%%)" \
    $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
}
close $summary

# repair on the global routes, which the changed nets follow; slew is repaired again there,
# since a net that the closed strap ends lengthen can pass its limit after the tree's repair
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup
top_port_hold $port_hold_margin
repair_timing -hold -hold_margin $hold_margin
top_repair_shift_hold $hold_margin -global_routing
top_read_constraints
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
flow_report_timing groute

# detailed routes, then setup and hold on extracted wires; design repair stays off, as on
# the global routes
detailed_route -droute_time_limit [flow_env ROUTE_TIME_LIMIT 3600]
top_port_hold $port_hold_margin
repair_routed_timing -skip_design -hold_margin 0 \
  -extract_args [list -ext_model_file [flow_env PLATFORM_DIR]/rcx_patterns.rules]
top_read_constraints
filler_placement $fill_cells

# what the router's checks still find
detailed_route -check_only -output_drc $::flow_out/route.drc.rpt
set markers 0
if {[file exists $::flow_out/route.drc.rpt]} {
  set handle [open $::flow_out/route.drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set summary [open $::flow_out/route.summary a]
puts $summary "route: $markers violations left by the router"
close $summary

flow_check_placement route
flow_check_supplies
flow_extract route
flow_report_timing route
flow_report_hold route
flow_report_area route
flow_save route
flow_save final
flow_finish
