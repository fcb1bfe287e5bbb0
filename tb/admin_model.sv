`timescale 1ns/1ps

module admin_model (
  input  logic        clk,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [63:0] evt_data,
  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [63:0] ack_data
);
  import qpc_tb_pkg::*;

  initial begin
    evt_valid = 1'b0;
    evt_data = '0;
    ack_ready = 1'b0;
  end

  always @(posedge clk) begin
    bit holding;

    holding = evt_valid;
    if (evt_valid && evt_ready) begin
      admin_accepted(evt_data);
      holding = 1'b0;
    end
    if (!holding) begin
      if (adm_script.size() > 0 && longint'(adm_script[0].not_before) <= cycle) begin
        evt_valid <= 1'b1;
        evt_data <= adm_script.pop_front().data;
      end else begin
        evt_valid <= 1'b0;
      end
    end

    if (ack_valid && ack_ready) ack_seen(ack_data);
    ack_ready <= !ack_block && (($urandom % 100) < ack_ready_percent);
  end

endmodule
