# port drivers and loads
# the partition's timing views are written with QPC_NO_DRIVERS set, because a driver on clk
# would be counted into every arc of the view and the top supplies the real drivers
if {![info exists ::env(QPC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeregfile_128x64}]

# spine path budgets
set clock_to_q 77
set repeated_100um 108
set spine_hops 3
set capture_setup 60
set late_derate 1.05
set hierarchy_skew 100
set input_budget [expr {10 * ceil(($hierarchy_skew + $late_derate * ($clock_to_q + $spine_hops * $repeated_100um)) / 10.0)}]
set output_budget [expr {10 * ceil(($hierarchy_skew + $late_derate * $spine_hops * $repeated_100um + $capture_setup) / 10.0)}]

# inputs by interface
set spine_inputs [get_ports {
  rst wake slice_id*
  cap_valid cap_data*
  cpl_valid cpl_accepted cpl_data*
  fill_valid fill_data*
  adm_valid adm_data*
  cmd_credit cqe_credit req_credit ack_credit
  cqe_taken
  chain_in_valid chain_in_data*
  scan_in*
}]

# outputs by interface
set spine_outputs [get_ports {
  init_done
  cap_credit cpl_credit adm_credit
  cmd_valid cmd_data*
  cqe_valid cqe_data*
  req_valid req_data*
  ack_valid ack_data*
  chain_out_valid chain_out_data*
  scan_out*
}]

# synthesis may read no file outside the project, and before the clock tree is built the
# sign-off helper gives no more than the clock itself
if {[catch {source /opt/signoff/sdc.tcl}]} {
  proc at_mean_arrival {clock} { list -clock $clock }
}
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max $input_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $output_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
