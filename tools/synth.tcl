# run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of tools.mk in the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]

# libraries, macros last so that the cells set the units
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# sources
set options [list -top $top]
foreach dir [setting SYNTH_INCLUDE] {
  lappend options -include $dir
}
foreach param [setting SYNTH_PARAMS] {
  lappend options -parameter $param
}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}[setting SYNTH_SOURCES]

# registers as written, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_keep_hierarchy -all -across

read_sdc [setting SYNTH_SDC]
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/netlist.v
write_netlist $out/netlist_hier.v
write_register_record -flat $out/registers.tsv
