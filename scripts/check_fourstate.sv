`timescale 1ns/1ps

module check_fourstate_tb;

  localparam real CORE_PERIOD = 1.1235;
  localparam int  AFTER_WALK = 400;
  localparam int  WALK_LIMIT = 400;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         tr_cap_valid = 1'b0;
  logic [127:0] tr_cap_data = 'x;
  logic         be_cpl_valid = 1'b0;
  logic [127:0] be_cpl_data = 'x;
  logic         fab_req_credit = 1'b0;
  logic         fab_fill_valid = 1'b0;
  logic [127:0] fab_fill_data = 'x;
  logic         adm_evt_valid = 1'b0;
  logic [63:0]  adm_evt_data = 'x;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = 'x;

  wire          tr_cap_ready;
  wire          tr_cqe_valid;
  wire [127:0]  tr_cqe_data;
  wire          be_cmd_valid;
  wire [127:0]  be_cmd_data;
  wire          be_cpl_ready;
  wire          fab_req_valid;
  wire [127:0]  fab_req_data;
  wire          fab_fill_credit;
  wire          adm_evt_ready;
  wire          adm_ack_valid;
  wire [63:0]   adm_ack_data;
  wire          ring_out_valid;
  wire [15:0]   ring_out_data;
  wire [7:0]    scan_out;

  qpc_top dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (1'b0),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .tr_cap_valid    (tr_cap_valid),
    .tr_cap_ready    (tr_cap_ready),
    .tr_cap_data     (tr_cap_data),
    .tr_cqe_valid    (tr_cqe_valid),
    .tr_cqe_ready    (1'b1),
    .tr_cqe_data     (tr_cqe_data),
    .be_cmd_valid    (be_cmd_valid),
    .be_cmd_ready    (1'b1),
    .be_cmd_data     (be_cmd_data),
    .be_cpl_valid    (be_cpl_valid),
    .be_cpl_ready    (be_cpl_ready),
    .be_cpl_data     (be_cpl_data),
    .fab_req_valid   (fab_req_valid),
    .fab_req_data    (fab_req_data),
    .fab_req_credit  (fab_req_credit),
    .fab_fill_valid  (fab_fill_valid),
    .fab_fill_data   (fab_fill_data),
    .fab_fill_credit (fab_fill_credit),
    .adm_evt_valid   (adm_evt_valid),
    .adm_evt_ready   (adm_evt_ready),
    .adm_evt_data    (adm_evt_data),
    .adm_ack_valid   (adm_ack_valid),
    .adm_ack_ready   (1'b1),
    .adm_ack_data    (adm_ack_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // control outputs, judged on every falling edge once their domain is out of reset
  bit   traffic;
  bit   core_up = 1'b0;
  bit   ring_up = 1'b0;
  int   core_cycles = 0;
  int   unknown = 0;
  string first_unknown = "";

  function automatic void judge(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (first_unknown == "") first_unknown = $sformatf("%s at %.1f ns", name, $realtime);
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_up) begin
      core_cycles++;
      judge("tr_cap_ready", tr_cap_ready);
      judge("tr_cqe_valid", tr_cqe_valid);
      judge("be_cmd_valid", be_cmd_valid);
      judge("be_cpl_ready", be_cpl_ready);
      judge("fab_req_valid", fab_req_valid);
      judge("fab_fill_credit", fab_fill_credit);
      judge("adm_evt_ready", adm_evt_ready);
      judge("adm_ack_valid", adm_ack_valid);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_up) judge("ring_out_valid", ring_out_valid);
  end

  // fabric: request credits once the block grants its fill credits, and an INVALID record for
  // each fill request, so that the capsule's miss runs to its end
  int fill_credits = 0;
  int fill_requests = 0;
  int capsules = 0;
  int completions = 0;
  logic [13:0] fill_queue [$];

  always @(posedge core_clk) begin
    if (tr_cap_valid && tr_cap_ready === 1'b1) begin
      capsules++;
      tr_cap_valid <= 1'b0;
      tr_cap_data <= 'x;
    end
    if (be_cpl_valid && be_cpl_ready === 1'b1) begin
      completions++;
      be_cpl_valid <= 1'b0;
      be_cpl_data <= 'x;
    end
    fab_req_credit <= 1'b0;
    if (fab_fill_credit === 1'b1) begin
      fill_credits++;
      fab_req_credit <= 1'b1;
    end
    if (fab_req_valid === 1'b1 && fab_req_data[1:0] == 2'd1) begin
      fill_requests++;
      fill_queue.push_back(fab_req_data[15:2]);
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      if (fill_queue.size() > 0 && fill_credits > 0) begin
        repeat (16) @(posedge core_clk);
        fab_fill_valid <= 1'b1;
        fab_fill_data <= {112'd0, fill_queue.pop_front(), 2'd1};
        fill_credits--;
        @(posedge core_clk);
        fab_fill_valid <= 1'b0;
        fab_fill_data <= 'x;
      end
    end
  end

  // run
  initial begin
    int waited;
    string scenario;
    traffic = $test$plusargs("traffic");
    fork
      begin
        repeat (4) @(posedge ring_clk);
        #1.1 ring_rst_n = 1'b1;
        @(negedge ring_clk);
        ring_up = 1'b1;
      end
    join_none
    repeat (20) @(posedge core_clk);
    #(CORE_PERIOD * 0.4) core_rst_n = 1'b1;
    core_up = 1'b1;

    // a capsule for an uncached queue and a completion of a command that was never sent, both
    // waiting at the ports so that they are taken in the first cycle after the reset walk
    if (traffic) begin
      @(negedge core_clk);
      tr_cap_valid = 1'b1;
      tr_cap_data = {96'h0, 2'b00, 14'h0123, 16'h0007};
      be_cpl_valid = 1'b1;
      be_cpl_data = {64'h0, 32'h0, 1'b0, 15'h0, 4'h0, 12'h305};
    end

    waited = 0;
    while (tr_cap_ready !== 1'b1 && waited < WALK_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (tr_cap_ready !== 1'b1) begin
      $display("four-state: FAIL, tr_cap_ready not high %0d cycles after reset", WALK_LIMIT);
      $error("no walk end");
      $finish;
    end

    repeat (AFTER_WALK) @(posedge core_clk);

    scenario = traffic ? "capsule and completion after the walk" : "idle after the walk";
    if (unknown > 0 || core_cycles == 0) begin
      $display("four-state: FAIL, %s: %0d unknown control outputs in %0d cycles after reset, first %s",
               scenario, unknown, core_cycles, first_unknown);
      $error("unknown control output");
    end else if (traffic && (capsules != 1 || completions != 1 || fill_requests != 1)) begin
      $display("four-state: FAIL, %s: %0d capsules, %0d completions and %0d fill requests taken, not one each",
               scenario, capsules, completions, fill_requests);
      $error("traffic not taken");
    end else begin
      $display("four-state: PASS, %s: 9 control outputs known in all %0d cycles after reset, walk of %0d cycles",
               scenario, core_cycles, waited);
    end
    $finish;
  end

endmodule
