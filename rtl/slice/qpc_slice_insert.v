module qpc_slice_insert (
  input  wire        clk,
  input  wire        rst,

  input  wire        done_valid,
  output wire        done_ready,
  input  wire [13:0] done_qid,
  input  wire [15:0] done_cid,
  input  wire [14:0] done_status,
  input  wire [31:0] done_dw0,

  input  wire        reject_push,
  input  wire [13:0] reject_qid,
  input  wire [15:0] reject_cid,
  input  wire [14:0] reject_status,
  input  wire [1:0]  reserved,
  output wire        room,

  output wire        ins_valid,
  input  wire        ins_ready,
  output wire [13:0] ins_qid,
  output wire [15:0] ins_cid,
  output wire [14:0] ins_status,
  output wire [31:0] ins_dw0,
  output wire        ins_backend,

  output wire        busy
);

  wire        reject_valid;
  wire [44:0] reject_data;
  wire [1:0]  reject_count;
  reg         stalled;
  reg         stalled_reject;
  reg         last_reject;
  wire        choose_reject;
  wire        accept;

  qpc_slice_fifo #(
    .WIDTH      (45),
    .DEPTH      (2),
    .INDEX_BITS (1)
  ) u_reject_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (reject_push),
    .push_data  ({reject_qid, reject_cid, reject_status}),
    .pop        (accept & choose_reject),
    .head_valid (reject_valid),
    .head_data  (reject_data),
    .count      (reject_count)
  );

  assign room = ({1'b0, reject_count} + {1'b0, reserved}) < 3'd2;

  // alternate between rejects and completions, and keep an offer that the
  // buffer has not taken so that its data holds until it is taken
  assign choose_reject = stalled ? stalled_reject : (reject_valid & (~done_valid | ~last_reject));
  assign ins_valid = choose_reject ? reject_valid : done_valid;
  assign accept = ins_valid & ins_ready;
  assign done_ready = ins_ready & ~choose_reject;

  assign ins_qid = choose_reject ? reject_data[44:31] : done_qid;
  assign ins_cid = choose_reject ? reject_data[30:15] : done_cid;
  assign ins_status = choose_reject ? reject_data[14:0] : done_status;
  assign ins_dw0 = choose_reject ? 32'd0 : done_dw0;
  assign ins_backend = ~choose_reject;

  always @(posedge clk) begin
    if (rst) begin
      stalled <= 1'b0;
      stalled_reject <= 1'b0;
      last_reject <= 1'b0;
    end else begin
      stalled <= ins_valid & ~ins_ready;
      stalled_reject <= choose_reject;
      if (accept) begin
        last_reject <= choose_reject;
      end
    end
  end

  assign busy = reject_valid | stalled;

endmodule
