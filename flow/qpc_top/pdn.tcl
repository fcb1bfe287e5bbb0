source $::env(FLOW_DIR)/qpc_top/setup.tcl
source $::env(FLOW_DIR)/qpc_top/bumps.tcl
set ::env(TOP_DB) $::env(TOP_OUT_DIR)/floorplan.odb
read_top_design
set_upper_layer_rc

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap pitches, tied to the slice pitch worked out at the floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qpc_slice"} {
    lappend slice_x [expr {[lindex [$inst getOrigin] 0] / double($dbu)}]
  }
}
set slice_x [lsort -real -unique $slice_x]
set slice_pitch [expr {[lindex $slice_x 1] - [lindex $slice_x 0]}]
set m7_pitch [expr {$slice_pitch / 18}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_offset [expr {[lindex $slice_x 0] + 1.872 - $core_x}]
set m7_gap [expr {58 * 0.064}]

# rails and the local straps of the top's own rows
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch $m7_pitch -offset $m7_offset \
  -spacing [expr {$m7_gap - 0.12}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 8.64 -offset 2.16 \
  -spacing [expr {4.32 - 0.288}]

# the die-wide mesh
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $m7_pitch -offset $m7_offset \
  -spacing [expr {$m7_gap - 0.544}] -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default via arrays break the V6, V7 and V8 spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices join the M7 straps over their M6 supply pins
define_pdn_grid -name slices -macro -cells {qpc_slice} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_OUT_DIR)/pdn.odb
write_def $::env(TOP_OUT_DIR)/pdn.def
