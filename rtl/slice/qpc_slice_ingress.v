module qpc_slice_ingress (
  input  wire         clk,
  input  wire         rst,
  input  wire         init_done,
  input  wire [15:0]  epoch,

  input  wire         cap_valid,
  input  wire [127:0] cap_data,
  output wire         cap_credit,
  input  wire         cpl_valid,
  input  wire [63:0]  cpl_data,
  output wire         cpl_credit,
  input  wire         cpl_accepted,
  input  wire         fill_valid,
  // record bits above the fields and the epoch are zero and are not kept
  // verilator lint_off UNUSEDSIGNAL
  input  wire [127:0] fill_data,
  // verilator lint_on UNUSEDSIGNAL
  input  wire         adm_valid,
  input  wire [63:0]  adm_data,
  output wire         adm_credit,

  output wire         capsule_valid,
  output wire [127:0] capsule_data,
  input  wire         capsule_pop,
  output wire         completion_announce,
  output wire         completion_valid,
  output wire [63:0]  completion_data,
  input  wire         completion_pop,
  output wire         fill_arrive_valid,
  output wire [15:0]  fill_arrive_key,
  input  wire         fill_take,
  output wire         fill_drop,
  output wire         fill_head_valid,
  output wire [98:0]  fill_head_data,
  input  wire         fill_pop,
  output wire         admin_valid,
  output wire [63:0]  admin_data,
  input  wire         admin_pop,

  output wire         capsule_event,
  output wire         busy
);

  reg         cap_edge_valid;
  reg [127:0] cap_edge_data;
  reg         cpl_edge_valid;
  reg         cpl_edge_accepted;
  reg [63:0]  cpl_edge_data;
  reg         fill_edge_valid;
  reg [114:0] fill_edge_data;
  reg         adm_edge_valid;
  reg [63:0]  adm_edge_data;

  wire [2:0] capsule_count;
  wire [2:0] completion_count;
  wire [3:0] fill_count;
  wire [1:0] admin_count;
  wire       cap_credit_busy;
  wire       cpl_credit_busy;
  wire       adm_credit_busy;

  // edge registers
  always @(posedge clk) begin
    if (rst) begin
      cap_edge_valid <= 1'b0;
      cpl_edge_valid <= 1'b0;
      cpl_edge_accepted <= 1'b0;
      fill_edge_valid <= 1'b0;
      adm_edge_valid <= 1'b0;
    end else begin
      cap_edge_valid <= cap_valid;
      cpl_edge_valid <= cpl_valid;
      cpl_edge_accepted <= cpl_accepted;
      fill_edge_valid <= fill_valid;
      adm_edge_valid <= adm_valid;
    end
  end

  always @(posedge clk) begin
    cap_edge_data <= cap_data;
    cpl_edge_data <= cpl_data;
    fill_edge_data <= fill_data[114:0];
    adm_edge_data <= adm_data;
  end

  assign capsule_event = cap_edge_valid;
  assign completion_announce = cpl_edge_accepted;

  // fill arrival
  // a beat is queued only for a miss entry that waits for its fill and has no
  // beat queued, so the queue holds at most one beat an entry. any other beat
  // is dropped here, since the fabric may send one in every credited cycle.
  assign fill_arrive_valid = fill_edge_valid;
  assign fill_arrive_key = fill_edge_data[15:0];
  assign fill_drop = fill_edge_valid & ~fill_take;

  // records written before a core reset
  // such a record counts commands that the reset lost, so it is queued with
  // none in flight and the SQ head at the tail, and a drain that the reset
  // cut ends with the queue invalid
  wire [1:0]  arrive_state;
  wire        arrive_stale;
  wire [98:0] arrive_data;

  assign arrive_state = fill_edge_data[98:97];
  assign arrive_stale = (fill_edge_data[114:99] != epoch) & ((arrive_state == 2'd1) | (arrive_state == 2'd2));
  assign arrive_data = arrive_stale
                     ? {((arrive_state == 2'd2) ? 2'd0 : arrive_state), fill_edge_data[96], 16'd0, fill_edge_data[79:32], fill_edge_data[47:32], fill_edge_data[15:0]}
                     : fill_edge_data[98:0];

  // input queues
  qpc_slice_shift_fifo #(
    .WIDTH      (128),
    .DEPTH      (4),
    .INDEX_BITS (2)
  ) u_capsule_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (cap_edge_valid),
    .push_data  (cap_edge_data),
    .pop        (capsule_pop),
    .head_valid (capsule_valid),
    .head_data  (capsule_data),
    .count      (capsule_count)
  );

  qpc_slice_shift_fifo #(
    .WIDTH      (64),
    .DEPTH      (4),
    .INDEX_BITS (2)
  ) u_completion_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (cpl_edge_valid),
    .push_data  (cpl_edge_data),
    .pop        (completion_pop),
    .head_valid (completion_valid),
    .head_data  (completion_data),
    .count      (completion_count)
  );

  qpc_slice_fifo #(
    .WIDTH      (99),
    .DEPTH      (8),
    .INDEX_BITS (3)
  ) u_fill_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (fill_edge_valid & fill_take),
    .push_data  (arrive_data),
    .pop        (fill_pop),
    .head_valid (fill_head_valid),
    .head_data  (fill_head_data),
    .count      (fill_count)
  );

  qpc_slice_shift_fifo #(
    .WIDTH      (64),
    .DEPTH      (2),
    .INDEX_BITS (1)
  ) u_admin_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (adm_edge_valid),
    .push_data  (adm_edge_data),
    .pop        (admin_pop),
    .head_valid (admin_valid),
    .head_data  (admin_data),
    .count      (admin_count)
  );

  // credit returns
  qpc_slice_credit #(
    .PLACES     (4),
    .COUNT_BITS (3)
  ) u_capsule_credit (
    .clk        (clk),
    .rst        (rst),
    .enable     (init_done),
    .take       (capsule_pop),
    .credit     (cap_credit),
    .busy       (cap_credit_busy)
  );

  qpc_slice_credit #(
    .PLACES     (4),
    .COUNT_BITS (3)
  ) u_completion_credit (
    .clk        (clk),
    .rst        (rst),
    .enable     (init_done),
    .take       (completion_pop),
    .credit     (cpl_credit),
    .busy       (cpl_credit_busy)
  );

  qpc_slice_credit #(
    .PLACES     (2),
    .COUNT_BITS (2)
  ) u_admin_credit (
    .clk        (clk),
    .rst        (rst),
    .enable     (init_done),
    .take       (admin_pop),
    .credit     (adm_credit),
    .busy       (adm_credit_busy)
  );

  assign busy = cap_edge_valid | cpl_edge_valid | cpl_edge_accepted | fill_edge_valid | adm_edge_valid
              | (capsule_count != 3'd0) | (completion_count != 3'd0) | (fill_count != 4'd0) | (admin_count != 2'd0)
              | cap_credit_busy | cpl_credit_busy | adm_credit_busy;

endmodule
