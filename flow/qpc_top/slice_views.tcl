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

if {$corner eq "fast"} {
  estimate_parasitics -placement
  write_timing_model -library_name qpc_slice -corner fast $::flow_out/qpc_slice_FF.lib
  exit
}

# the abstract's blockages reach 23 nm past the outline and over the edge pins, so that
# every wire into a pin shorts them; clip them 50 nm inside the outline, behind the pins
write_abstract_lef -bloat_occupied_layers $::flow_out/qpc_slice_full.lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set input [open $::flow_out/qpc_slice_full.lef]
set output [open $::flow_out/qpc_slice.lef w]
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
estimate_parasitics -placement
write_timing_model -library_name qpc_slice -corner slow $::flow_out/qpc_slice_SS.lib
