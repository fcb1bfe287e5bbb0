`timescale 1ns/1ps

module port_monitor (
  input logic         clk,
  input logic         core_rst_n,
  input logic         tr_cap_ready,
  input logic         tr_cqe_valid,
  input logic         tr_cqe_ready,
  input logic [127:0] tr_cqe_data,
  input logic         be_cmd_valid,
  input logic         be_cmd_ready,
  input logic [127:0] be_cmd_data,
  input logic         be_cpl_ready,
  input logic         fab_req_valid,
  input logic         fab_fill_credit,
  input logic         adm_evt_ready,
  input logic         adm_ack_valid,
  input logic         adm_ack_ready,
  input logic [63:0]  adm_ack_data,
  input logic         expect_idle
);
  import qpc_tb_pkg::*;

  localparam int WALK_MIN = 128;
  localparam int WALK_MAX = 128 + 40;

  int reset_age = 0;
  int release_age = 0;
  bit walking = 1'b0;
  bit core_ready = 1'b0;
  bit cqe_waiting = 1'b0;
  bit cmd_waiting = 1'b0;
  bit ack_waiting = 1'b0;
  logic [127:0] cqe_held;
  logic [127:0] cmd_held;
  logic [63:0] ack_held;

  initial begin
    reset_age = 0;
    release_age = 0;
    walking = 1'b1;
    core_ready = 1'b0;
    cqe_waiting = 1'b0;
    cmd_waiting = 1'b0;
    ack_waiting = 1'b0;
  end

  always @(posedge clk) begin
    logic [7:0] outputs;
    bit quiet;

    outputs = {tr_cap_ready, be_cpl_ready, adm_evt_ready, fab_fill_credit,
               tr_cqe_valid, be_cmd_valid, fab_req_valid, adm_ack_valid};

    if (!core_rst_n) begin
      reset_age++;
      release_age = 0;
      walking = 1'b1;
      core_ready = 1'b0;
    end else begin
      reset_age = 0;
      if (walking) begin
        release_age++;
        // the walk ends with the first ready, valid or credit seen
        if (outputs !== 8'd0) begin
          walking = 1'b0;
          core_ready = 1'b1;
          if (release_age < WALK_MIN)
            fail($sformatf("core ports came up %0d cycles after reset release, before the %0d-set walk could end (outputs %b)", release_age, WALK_MIN, outputs));
        end else if (release_age == WALK_MAX) begin
          fail($sformatf("core ports still down %0d cycles after reset release", WALK_MAX));
        end
      end
    end

    // outputs held by the port models
    if (!core_rst_n || (tr_cqe_valid && !tr_cqe_ready) || (be_cmd_valid && !be_cmd_ready) || (adm_ack_valid && !adm_ack_ready))
      last_block_cycle = cycle;

    quiet = !core_rst_n || walking;
    if (quiet) all_slices_work();
    if (quiet && outputs !== 8'd0)
      fail($sformatf("ready, valid or credit during reset or the reset walk (outputs %b)", outputs));

    if (core_ready && $isunknown(outputs))
      fail($sformatf("unknown value on a ready, valid or credit output (%b)", outputs));
    if (core_ready && tr_cqe_valid && $isunknown(tr_cqe_data)) fail("unknown bits in a completion queue entry");
    if (core_ready && be_cmd_valid && $isunknown(be_cmd_data)) fail("unknown bits in a command");
    if (core_ready && adm_ack_valid && $isunknown(adm_ack_data)) fail("unknown bits in an acknowledgement");

    // an idle block takes a transfer on every input at once
    if (expect_idle && outputs !== 8'b1110_0000)
      fail($sformatf("block idle but outputs are %b (readies, fill credit, valids)", outputs));

    // held transfers keep valid and data
    if (core_rst_n && reset_age == 0 && core_ready) begin
      if (cqe_waiting && (tr_cqe_valid !== 1'b1 || tr_cqe_data !== cqe_held))
        fail("tr_cqe dropped or changed a transfer that was not taken");
      if (cmd_waiting && (be_cmd_valid !== 1'b1 || be_cmd_data !== cmd_held))
        fail("be_cmd dropped or changed a transfer that was not taken");
      if (ack_waiting && (adm_ack_valid !== 1'b1 || adm_ack_data !== ack_held))
        fail("adm_ack dropped or changed a transfer that was not taken");
    end
    cqe_waiting = core_rst_n && tr_cqe_valid && !tr_cqe_ready;
    cmd_waiting = core_rst_n && be_cmd_valid && !be_cmd_ready;
    ack_waiting = core_rst_n && adm_ack_valid && !adm_ack_ready;
    cqe_held = tr_cqe_data;
    cmd_held = be_cmd_data;
    ack_held = adm_ack_data;
  end

endmodule
