# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port budgets
set transport_budget 450
set backend_budget 560
set fabric_budget 600
set admin_budget 500
set ring_budget 2000
set scan_budget 2000
set scan_functional_budget 200

# synthesis may read no file outside the project, and before the clock tree is built the
# sign-off helper gives no more than the clock itself
if {[catch {source /opt/signoff/sdc.tcl}]} {
  proc at_mean_arrival {clock} { list -clock $clock }
}
set core_outside [at_mean_arrival $core_clock]
set ring_outside [at_mean_arrival $ring_clock]

# transport, west
set transport_inputs [get_ports {tr_cap_valid tr_cap_data* tr_cqe_ready}]
set transport_outputs [get_ports {tr_cap_ready tr_cqe_valid tr_cqe_data*}]
set_input_delay {*}$core_outside -max $transport_budget $transport_inputs
set_input_delay {*}$core_outside -min 0 $transport_inputs
set_output_delay {*}$core_outside -max $transport_budget $transport_outputs
set_output_delay {*}$core_outside -min 0 $transport_outputs

# backend, east
set backend_inputs [get_ports {be_cmd_ready be_cpl_valid be_cpl_data*}]
set backend_outputs [get_ports {be_cmd_valid be_cmd_data* be_cpl_ready}]
set_input_delay {*}$core_outside -max $backend_budget $backend_inputs
set_input_delay {*}$core_outside -min 0 $backend_inputs
set_output_delay {*}$core_outside -max $backend_budget $backend_outputs
set_output_delay {*}$core_outside -min 0 $backend_outputs

# fabric, north
set fabric_inputs [get_ports {fab_req_credit fab_fill_valid fab_fill_data*}]
set fabric_outputs [get_ports {fab_req_valid fab_req_data* fab_fill_credit}]
set_input_delay {*}$core_outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# admin, south
set admin_inputs [get_ports {adm_evt_valid adm_evt_data* adm_ack_ready}]
set admin_outputs [get_ports {adm_evt_ready adm_ack_valid adm_ack_data*}]
set_input_delay {*}$core_outside -max $admin_budget $admin_inputs
set_input_delay {*}$core_outside -min 0 $admin_inputs
set_output_delay {*}$core_outside -max $admin_budget $admin_outputs
set_output_delay {*}$core_outside -min 0 $admin_outputs

# register ring, south
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
# both resets assert at any time and are released through two-flop synchronizers in their
# own domains, so the path to the synchronizers is bounded to one core_clk period and
# removal is not timed
set_max_delay -ignore_clock_latency 1123.5 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
