proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat timing: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc missed {text} {
  puts "flat timing: FAIL, $text"
  exit 1
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set summary [setting FLAT_SUMMARY]
set skew_most 100.0
set started [clock seconds]

set sdc [setting FLAT_SDC]
set inputs [list [setting TOP_NETLIST] [setting TOP_SPEF] [setting SLICE_NETLIST] [setting SLICE_SPEF] $sdc]
foreach path $inputs {
  if {![file isfile $path]} {
    missed "input $path is missing"
  }
}

# views
read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
  read_lef $lef
}
set libraries [dict get {slow LIB_SLOW fast LIB_FAST} $corner]
foreach lib [concat [setting $libraries] [setting MACRO_LIBS]] {
  read_liberty $lib
}

# both levels' netlists, with the slices linked from their own netlist rather than their views
read_verilog [setting SLICE_NETLIST]
read_verilog [setting TOP_NETLIST]
link_design -hier qpc_top

# parasitics of each level as its flow wrote them
read_spef [setting TOP_SPEF]
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(u_slice\d+)/} [$inst getName] -> slice] && $slice ni $slices} {
    lappend slices $slice
  }
}
if {[llength $slices] != 8} {
  missed "the linked top holds [llength $slices] slices, not 8"
}
foreach slice [lsort $slices] {
  read_spef -path $slice [setting SLICE_SPEF]
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_pin [get_full_name [[lindex [find_timing_paths -path_delay min -group_path_count 1] 0] pin]]

# boundary paths: the worst path to each endpoint whose launch and capture registers stand at
# different levels or in different slices. The wake input's path to the slice's root clock gate
# is left out, since that gate is clocked at the root ahead of every register. Skew is the launch register's clock latency less the
# capture register's, so a positive figure costs setup and a negative one hold. Both latencies carry the early and late derates,
# which also part the clock path that the two registers share, so the reconvergence pessimism of that shared part is taken off
# as the timer takes it off the slack.
proc owner {pin} {
  if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

proc drives_clock {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# a path's pins run from its endpoint back through the launch register to the clock source,
# so the first clock pin on the way is the launch register's
proc launch_clock_pin {path} {
  foreach pin [$path pins] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

set skews {}
set worst_path ""
foreach delay {max min} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {![$path_end is_check] || [drives_clock [[$path_end pin] instance]]} {
      continue
    }
    set launch [launch_clock_pin [$path_end path]]
    if {$launch eq "" || [owner $launch] eq [owner [$path_end pin]]} {
      continue
    }
    set latency [[sta::vertex_worst_arrival_path_rf [lindex [$launch vertices] 0] rise $delay] arrival]
    set shared [expr {($delay eq "max" ? -1 : 1) * abs([$path_end check_crpr])}]
    set skew [sta::time_sta_ui [expr {$latency - [$path_end target_clk_delay] + $shared}]]
    lappend skews $skew
    if {$worst_path eq "" || abs($skew) > abs([lindex $worst_path 0])} {
      set worst_path [list $skew [get_full_name $launch] [get_full_name [$path_end pin]]]
    }
  }
}
if {![llength $skews]} {
  missed "$mode $corner: no timing path crosses a slice boundary"
}
set skew [lindex $worst_path 0]

set faults {}
if {$setup < 0} {
  lappend faults "setup"
}
if {$hold < 0} {
  lappend faults "hold"
}
if {abs($skew) > $skew_most} {
  lappend faults "skew"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set line [format "flat timing: %s %s %s, setup WNS %.1f ps, hold WNS %.1f ps at %s, hierarchy skew %.1f ps over %d boundary paths (at most %.0f either way), worst from %s to %s%s, %d s" \
  $verdict $mode $corner $setup $hold $hold_pin $skew [llength $skews] $skew_most [lindex $worst_path 1] [lindex $worst_path 2] \
  [expr {[llength $faults] ? ", missed [join $faults {, }]" : ""}] [expr {[clock seconds] - $started}]]
puts $line
set handle [open $summary a]
puts $handle $line
close $handle
exit [expr {[llength $faults] ? 1 : 0}]
