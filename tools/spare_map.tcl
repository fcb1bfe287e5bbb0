# run as: gatesyn tools/spare_map.tcl, with the SPARE_* variables that the select rules of the Makefile export
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach lib [setting SPARE_LIBS] {
  read_liberty $lib
}

# only the masters of the spare cells that the database still has free
set_dont_use *
unset_dont_use [setting SPARE_MASTERS]

read_rtl -top [setting SPARE_TOP] [setting SPARE_SOURCE]
set_design_rules -same_polarity
synthesize -effort high
report_cell_usage -flat > [setting SPARE_OUT].cells.txt
write_netlist -flat [setting SPARE_OUT]
