`timescale 1ns/1ps

module slice_monitor (
  input logic         clk,
  input logic         gated_clk,
  input logic         rst,
  input logic         wake,
  input logic [2:0]   slice_id,
  input logic         init_done,
  input logic         cap_valid,
  input logic         cap_credit,
  input logic         cpl_valid,
  input logic         cpl_credit,
  input logic         fill_valid,
  input logic         adm_valid,
  input logic         adm_credit,
  input logic         cmd_valid,
  input logic [127:0] cmd_data,
  input logic         cmd_credit,
  input logic         cqe_valid,
  input logic [127:0] cqe_data,
  input logic         cqe_credit,
  input logic         cqe_taken,
  input logic         req_valid,
  input logic [127:0] req_data,
  input logic         req_credit,
  input logic         ack_valid,
  input logic [63:0]  ack_data,
  input logic         ack_credit,
  input logic         chain_in_valid,
  input logic         chain_out_valid
);
  import qpc_tb_pkg::*;

  int slice = -1;
  int released = 0;
  longint edges = 0;
  longint counted = 0;

  initial begin
    @(negedge clk);
    slice = int'(slice_id);
    slice_monitors[slice]++;
  end

  always @(posedge gated_clk) edges++;

  always @(negedge clk) begin
    logic [9:0] pulses;

    if (slice >= 0) gate_check(slice, edges != counted);
    counted = edges;

    // the first cycle after the slice's reset ends, when every output still holds its reset value
    if (rst !== 1'b0) begin
      released = 0;
    end else begin
      released++;
      if (released == 1) begin
        slice_resets++;
        if ({init_done, cap_credit, cpl_credit, adm_credit, cmd_valid, cqe_valid, req_valid, ack_valid, chain_out_valid} !== 9'd0)
          fail($sformatf("slice %0d flags %b in the first cycle after its reset (init_done, credits, valids)", slice,
                         {init_done, cap_credit, cpl_credit, adm_credit, cmd_valid, cqe_valid, req_valid, ack_valid, chain_out_valid}));
        if (cmd_data !== 128'd0 || cqe_data !== 128'd0 || req_data !== 128'd0 || ack_data !== 64'd0)
          fail($sformatf("slice %0d data outputs not zero in the first cycle after its reset: cmd %h cqe %h req %h ack %h", slice, cmd_data, cqe_data, req_data, ack_data));
      end
    end

    // the top wakes the slice for every item, credit and chain word it sends
    pulses = {cap_valid, cpl_valid, fill_valid, adm_valid, cmd_credit, cqe_credit, req_credit, ack_credit, cqe_taken, chain_in_valid};
    if (rst === 1'b0 && pulses !== 10'd0 && wake !== 1'b1)
      fail($sformatf("slice %0d wake low with input valids, credits, retire pulse and chain word %b", slice, pulses));
  end

endmodule
