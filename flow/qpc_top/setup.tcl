set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set out_dir $::env(TOP_OUT_DIR)
file mkdir $out_dir

# physical views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

# slow corner timing views
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $::env(SLICE_LIB)

proc read_top_design {} {
  if {[info exists ::env(TOP_DB)] && $::env(TOP_DB) ne ""} {
    read_db $::env(TOP_DB)
    set_routing_layers -signal M2-M7 -clock M4-M7
  } else {
    read_verilog $::env(TOP_NETLIST)
    link_design qpc_top
  }
  if {[info exists ::env(TOP_SDC)] && $::env(TOP_SDC) ne ""} {
    read_sdc $::env(TOP_SDC)
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# the platform leaves these out, and the grid needs them
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# cells that break scan or routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
