source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bumps.tcl]

flow_read_physical
flow_read_timing slow
flow_load [flow_env IR_STAGE floorplan]
flow_read_constraints [flow_env FLOW_SDC]
flow_set_wires
top_upper_layer_rc

# static drop at 0.7 V from the bumps, at the activity the constraints give; each slice draws
# 46 mW for its macros and an estimate of 24 mW for its cells until its own power run exists
set supply 0.70
set slice_power [flow_env SLICE_POWER_W 0.070]
foreach inst [top_slices] {
  set_pdnsim_inst_power -inst [$inst getName] -power $slice_power
}
report_power > $::flow_out/ir_power.rpt
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  write_bump_sources $net $volts $::flow_out/bumps_$net.csv
  analyze_power_grid -net $net -vsrc $::flow_out/bumps_$net.csv -voltage_file $::flow_out/ir_$net.csv
}

