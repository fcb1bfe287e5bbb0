source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bumps.tcl]

# the flat layout of both levels' grids, with every cell and macro of the slices in place
read_lef [flow_env TECH_LEF]
foreach lef [concat [flow_env CELL_LEFS] [flow_env MACRO_LEFS]] {
  read_lef $lef
}
read_def [flow_env FLAT_DEF]
flow_read_timing slow
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
source [flow_env PLATFORM_DIR]/setRC.tcl
top_upper_layer_rc

# loads: the macros at their stated power, and the cells of each slice and of the top sharing
# an estimate of their logic power by area, until the workload gives the real figures
set macro_power {fakeregfile_128x64 0.005 fakeram7_128x64 0.003 fakeram7_256x32 0.003}
set logic_power [dict create slice [flow_env SLICE_LOGIC_W 0.024] top [flow_env TOP_LOGIC_W 0.015]]
set block [ord::get_db_block]
set area [dict create slice 0.0 top 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set owner [expr {[string match u_slice?/* [$inst getName]] ? "slice" : "top"}]
  dict set area $owner [expr {[dict get $area $owner] + [$master getWidth] * double([$master getHeight])}]
}
dict set area slice [expr {[dict get $area slice] / 8}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $macro_power $name]} {
    set power [dict get $macro_power $name]
  } elseif {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  } else {
    set owner [expr {[string match u_slice?/* [$inst getName]] ? "slice" : "top"}]
    set power [expr {[dict get $logic_power $owner] * [$master getWidth] * [$master getHeight] / [dict get $area $owner]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}

# static drop at 0.7 V from the bumps, over both levels
set summary [open $::flow_out/ir_flat.summary w]
foreach net {VDD VSS} {
  write_bump_sources $net [expr {$net eq "VDD" ? 0.70 : 0.0}] $::flow_out/bumps_$net.csv
  analyze_power_grid -net $net -vsrc $::flow_out/bumps_$net.csv -voltage_file $::flow_out/ir_flat_$net.csv
  set worst 0.0
  set handle [open $::flow_out/ir_flat_$net.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? 0.70 - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  puts $summary [format "ir flat: %s worst drop %.2f mV (%.2f%% of 0.7 V)" $net [expr {1000 * $worst}] [expr {100 * $worst / 0.70}]]
}
close $summary
