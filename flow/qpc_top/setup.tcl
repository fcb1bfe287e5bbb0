source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

set top qpc_top

# floorplan
set straps_per_slice 18
set m7_track 0.064
set channel_least 10.0
set channel_most 12.0
set slice_halo 1.08
set spine_wires 1414
set spine_track_use 0.55

# scan: synchronizers stay plain flops, and the top's flops join each chain after slice 7
set scan_chains 8
set scan_skip {*_sync.u_stage*}

# placement
set place_density 0.45

# clock tree: the top's share of the 100 ps budget through the hierarchy
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_skew 40
set hold_margin 5

# filler and decap cells after routing
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# M8 and M9 carry no resistance in the platform, and the grid analysis needs it
proc top_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc top_slices {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "qpc_slice"} {
      lappend slices $inst
    }
  }
  return $slices
}
