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
# leaf buffers that may drive a slice clock pin, for the balance of the eight pins
set slice_leaf_buffers {}
foreach vt {SL L R} {
  foreach size {x4 x6f x8 x10 x12f x16f} {
    lappend slice_leaf_buffers BUF${size}_ASAP7_75t_$vt
  }
}
set hold_margin 5

# Input port budgets count from the mean clock arrival. Over both levels that mean lies ahead
# of the top's own mean at the fast corner, since the slices' registers outnumber the top's
# eight to one, so a port register that holds against the top's mean alone can miss hold in
# the flat design (33 ps at the fast corner on the routed top). Hold repair gives the inputs this
# much more, on the extracted wires too, since the estimates before
# routing read these paths about 25 ps better, and the constraints are read again before
# anything is reported.
set port_hold_margin 40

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

# Both modes are timed in one session, so that the repairs see the scan chains in shift mode,
# where scan_clk passes both clock muxes and the ring and core trees run as one clock.
proc top_define_modes {} {
  set_mode func
  set_mode shift
  foreach corner {slow fast} {
    set libs [concat [flow_env [dict get {slow LIB_SLOW fast LIB_FAST} $corner]] [flow_env MACRO_LIBS] \
      [flow_env BLOCK_LIBS_[string toupper $corner]]]
    define_scene shift_$corner -mode shift -liberty $libs
  }
  set_mode func
}

proc top_set_wires {} {
  foreach mode {shift func} {
    set_mode $mode
    flow_set_wires
  }
}

proc top_read_constraints {{modes {func shift}}} {
  set sdc [flow_env FLOW_SDC]
  foreach mode $modes {
    set_mode $mode
    flow_read_constraints [string map [list .func. .$mode.] $sdc]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# mean arrival of scan_clk at the slow corner over the register clock pins of a functional
# clock, blocks left out
proc top_shift_arrival {clock} {
  set_mode func
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  set_mode shift
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene shift_slow -digits 3 $pin]
    regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

# The ring tree is far shorter than the core tree, which waits for the slices' insertion
# delay. In shift mode a chain of buffers on scan_clk ahead of the ring mux brings the ring
# registers to the core registers' mean arrival, so that chains and ports across the two
# trees keep their hold and the ring port registers stay near the mean.
proc top_balance_ring_tree {cell parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set place [lmap value [[$block findInst u_ring_clock_mux.u_mux] getLocation] {expr {double($value) / $dbu}}]
  set_mode shift
  estimate_parasitics $parasitics
  set core [top_shift_arrival core_clk]
  set ring [top_shift_arrival ring_clk]
  set start $ring
  set added 0
  set step 0.0
  # stop where one more buffer would overshoot by more than it gains
  while {$ring + $step / 2 < $core && $added < 60} {
    set before $ring
    set_mode shift
    insert_buffer -buffer_cell $cell -load_pins [get_pins u_ring_clock_mux.u_mux/B1] -location $place \
      -buffer_name ring_shift_delay -net_name ring_shift_delay
    estimate_parasitics $parasitics
    set ring [top_shift_arrival ring_clk]
    set step [expr {$ring - $before}]
    incr added
  }
  set_mode func
  return [format "%d buffers, ring registers from %.1f to %.1f ps, core registers %.1f ps" $added $start $ring $core]
}

# input ports for the hold repair, with their minimum delay moved earlier by the margin; in
# shift mode every register, the ring's too, is on scan_clk
proc top_port_hold {margin} {
  set inputs [get_ports {tr_cap_valid tr_cap_data* tr_cqe_ready be_cmd_ready be_cpl_valid be_cpl_data*
    fab_req_credit fab_fill_valid fab_fill_data* adm_evt_valid adm_evt_data* adm_ack_ready scan_in*}]
  set_mode func
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$margin}] $inputs
  set_mode shift
  set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$margin}] \
    [concat $inputs [get_ports {ring_in_valid ring_in_data*}]]
  set_mode func
}

# hold of the scan chains in shift mode, which repairs in func mode do not see
proc top_repair_shift_hold {margin parasitics} {
  set_mode shift
  estimate_parasitics $parasitics
  repair_timing -hold -hold_margin $margin
  set_mode func
  estimate_parasitics $parasitics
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

# late arrival of the func clock at a pin, at the slow corner
proc top_clock_arrival {pin} {
  sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] arrival]
}

# The tree builder leaves its own skew of some 40 ps among the top's sinks, and the eight slice
# clock pins came 24 ps apart on one layout. Every register of an early slice then launches early
# into its neighbours and the top, and captures early from them. Each slice pin has a leaf buffer
# of its own, so each leaf takes, of the listed buffers, the one that brings its pin nearest the
# median arrival of the eight pins; the top's own registers and the other slices keep their clock.
proc top_balance_slice_clocks {cells parasitics} {
  set_mode func
  estimate_parasitics $parasitics
  set block [ord::get_db_block]
  set pins {}
  foreach slice [top_slices] {
    lappend pins [get_pins [$slice getName]/clk]
  }
  set arrivals [lmap pin $pins {top_clock_arrival $pin}]
  set sorted [lsort -real $arrivals]
  set target [expr {([lindex $sorted 3] + [lindex $sorted 4]) / 2}]
  set spread_before [expr {[lindex $sorted end] - [lindex $sorted 0]}]
  set swapped 0
  foreach pin $pins {
    set net [[[$block findInst [get_full_name [$pin instance]]] findITerm clk] getNet]
    set leaf [flow_driver $net]
    if {$leaf eq "" || [llength [$net getITerms]] != 2} {
      error "the clock pin [get_full_name $pin] has no leaf buffer of its own"
    }
    set original [$leaf getMaster]
    set best $original
    set best_gap [expr {abs([top_clock_arrival $pin] - $target)}]
    foreach cell $cells {
      $leaf swapMaster [flow_master $cell]
      estimate_parasitics $parasitics
      set gap [expr {abs([top_clock_arrival $pin] - $target)}]
      if {$gap < $best_gap} {
        set best [flow_master $cell]
        set best_gap $gap
      }
    }
    $leaf swapMaster $best
    if {$best ne $original} {
      incr swapped
    }
  }
  estimate_parasitics $parasitics
  set arrivals [lsort -real [lmap pin $pins {top_clock_arrival $pin}]]
  return [format "%d slice leaf buffers swapped, slice clock pins %.1f ps apart (%.1f before), median %.1f ps" \
    $swapped [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $spread_before $target]
}
