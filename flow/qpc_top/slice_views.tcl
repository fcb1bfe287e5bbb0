source [file join [file dirname [info script]] setup.tcl]

# the slice as the top sees it until the slice flow writes its own views, from its placed
# database with a trial clock tree, so that the clock pin has the tree's load and delay;
# one corner a session, because a second corner would lend its delays to the first
set corner [flow_env VIEW_CORNER slow]
flow_read_physical
flow_read_timing $corner
read_db [flow_env SLICE_DB]
read_sdc [flow_env SLICE_SDC]
flow_set_wires
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc [flow_env SLICE_SDC]

if {$corner ne "slow"} {
  estimate_parasitics -placement
  write_timing_model -library_name qpc_slice -corner $corner $::flow_out/qpc_slice_[dict get {typical TT fast FF} $corner].lib
  exit
}

# the abstract's blockages reach 23 nm past the outline and over the edge pins, so that every
# wire into a pin shorts them; they are drawn again 50 nm inside the outline, with a notch
# 120 nm deep around each edge pin for the end-of-line spacing of the wire that ends on it
write_abstract_lef -bloat_occupied_layers $::flow_out/qpc_slice_full.lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [[$block getDieArea] xMax]
set die_height [[$block getDieArea] yMax]
set edge_inset [expr {round(0.05 * $dbu)}]
set notch_depth [expr {round(0.12 * $dbu)}]
set notch_side [expr {round(0.05 * $dbu)}]

set notches {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == $die_height} {
        dict lappend notches $layer/north [list [expr {[$box xMin] - $notch_side}] [expr {[$box xMax] + $notch_side}]]
      } elseif {[$box yMin] == 0} {
        dict lappend notches $layer/south [list [expr {[$box xMin] - $notch_side}] [expr {[$box xMax] + $notch_side}]]
      } elseif {[$box xMin] == 0} {
        dict lappend notches $layer/west [list [expr {[$box yMin] - $notch_side}] [expr {[$box yMax] + $notch_side}]]
      } elseif {[$box xMax] == $die_width} {
        dict lappend notches $layer/east [list [expr {[$box yMin] - $notch_side}] [expr {[$box yMax] + $notch_side}]]
      }
    }
  }
}

# pieces of one edge strip between its notches, as {low high} along the edge
proc strip_pieces {notches low high} {
  set pieces {}
  foreach notch [lsort -integer -index 0 $notches] {
    lassign $notch start end
    if {$start > $low} {
      lappend pieces [list $low $start]
    }
    set low [expr {max($low, $end)}]
  }
  if {$high > $low} {
    lappend pieces [list $low $high]
  }
  return $pieces
}

proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set input [open $::flow_out/qpc_slice_full.lef]
set output [open $::flow_out/qpc_slice.lef w]
set in_blockage 0
foreach line [split [read $input] "\n"] {
  if {[string trim $line] eq "OBS"} {
    set in_blockage 1
    puts $output $line
    continue
  }
  if {$in_blockage && [string trim $line] eq "END"} {
    set in_blockage 0
  }
  if {$in_blockage && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    puts $output $line
    set sides {}
    foreach side {north south west east} {
      dict set sides $side [dict exists $notches $layer/$side]
    }
    set low_x $edge_inset
    set low_y $edge_inset
    set high_x [expr {$die_width - $edge_inset}]
    set high_y [expr {$die_height - $edge_inset}]
    set west [expr {[dict get $sides west] ? $notch_depth : $low_x}]
    set south [expr {[dict get $sides south] ? $notch_depth : $low_y}]
    set east [expr {[dict get $sides east] ? $die_width - $notch_depth : $high_x}]
    set north [expr {[dict get $sides north] ? $die_height - $notch_depth : $high_y}]
    puts $output "     RECT [microns $west] [microns $south] [microns $east] [microns $north] ;"
    foreach side {north south} y0 [list $north $low_y] y1 [list $high_y $south] {
      if {[dict get $sides $side]} {
        foreach piece [strip_pieces [dict get $notches $layer/$side] $low_x $high_x] {
          puts $output "     RECT [microns [lindex $piece 0]] [microns $y0] [microns [lindex $piece 1]] [microns $y1] ;"
        }
      }
    }
    foreach side {west east} x0 [list $low_x $east] x1 [list $west $high_x] {
      if {[dict get $sides $side]} {
        foreach piece [strip_pieces [dict get $notches $layer/$side] $low_y $high_y] {
          puts $output "     RECT [microns $x0] [microns [lindex $piece 0]] [microns $x1] [microns [lindex $piece 1]] ;"
        }
      }
    }
    continue
  }
  if {$in_blockage && [regexp {^\s*RECT} $line]} {
    continue
  }
  puts $output $line
}
close $input
close $output
estimate_parasitics -placement
write_timing_model -library_name qpc_slice -corner slow $::flow_out/qpc_slice_SS.lib
