source $::env(FLOW_DIR)/qpc_top/setup.tcl
source $::env(FLOW_DIR)/qpc_top/bumps.tcl
set ::env(TOP_DB) $::env(TOP_OUT_DIR)/$::env(IR_STAGE).odb
read_top_design
set_upper_layer_rc

# static drop from the bumps, at the activity the constraints give
set supply 0.70
report_power
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  write_bump_sources $net $volts $::env(TOP_OUT_DIR)/bumps_$net.csv
  analyze_power_grid -net $net -vsrc $::env(TOP_OUT_DIR)/bumps_$net.csv \
    -voltage_file $::env(TOP_OUT_DIR)/ir_$net.csv
}
