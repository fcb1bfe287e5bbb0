module qpc_slice_drain (
  input  wire        clk,
  input  wire        rst,

  input  wire [13:0] post_qid,
  output wire        post_hit,
  input  wire [13:0] replay_qid,
  output wire        replay_hit,
  input  wire [13:0] update_qid,
  output wire        update_hit,
  output wire [2:0]  update_index,

  output reg         free_valid,
  output reg  [2:0]  free_index,

  input  wire        add_valid,
  input  wire [2:0]  add_index,
  input  wire [13:0] add_qid,
  input  wire [15:0] add_tag,
  input  wire        remove_valid,
  input  wire [2:0]  remove_index,
  output wire [15:0] update_tag,

  output reg  [3:0]  used
);

  reg  [7:0]  valid;
  reg  [13:0] qid [0:7];
  reg  [15:0] tag [0:7];
  reg  [7:0]  post_match;
  reg  [7:0]  replay_match;
  reg  [7:0]  update_match;
  integer     i;

  // searches by queue ID
  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      post_match[i] = valid[i] & (qid[i] == post_qid);
      replay_match[i] = valid[i] & (qid[i] == replay_qid);
      update_match[i] = valid[i] & (qid[i] == update_qid);
    end
  end

  assign post_hit = |post_match;
  assign replay_hit = |replay_match;
  qpc_slice_encode8 u_update_index (
    .one_hot (update_match),
    .found   (update_hit),
    .index   (update_index)
  );

  assign update_tag = tag[update_index];

  // free entry and count
  always @* begin
    free_valid = 1'b0;
    free_index = 3'd0;
    used = 4'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (!valid[i]) begin
        free_valid = 1'b1;
        free_index = i[2:0];
      end
      used = used + {3'd0, valid[i]};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      valid <= 8'd0;
    end else begin
      if (add_valid) begin
        valid[add_index] <= 1'b1;
      end
      if (remove_valid) begin
        valid[remove_index] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (add_valid) begin
      qid[add_index] <= add_qid;
      tag[add_index] <= add_tag;
    end
  end

endmodule
