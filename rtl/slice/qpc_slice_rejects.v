module qpc_slice_rejects (
  input  wire        clk,
  input  wire        rst,

  input  wire [1:0]  reserved,
  output wire        room,

  input  wire [13:0] qid,
  output wire [7:0]  pending,
  input  wire        add,
  input  wire [2:0]  remove
);

  reg  [3:0]  valid;
  reg  [13:0] slot_qid [0:3];
  reg  [7:0]  count [0:3];
  reg  [3:0]  match;
  reg  [2:0]  free;
  reg  [1:0]  first_free;
  reg  [7:0]  found_count;
  reg  [1:0]  found;
  reg         hit;
  integer     k;

  // search by queue ID
  always @* begin
    hit = 1'b0;
    found = 2'd0;
    found_count = 8'd0;
    for (k = 0; k < 4; k = k + 1) begin
      match[k] = valid[k] & (slot_qid[k] == qid);
      if (match[k]) begin
        hit = 1'b1;
        found = k[1:0];
        found_count = count[k];
      end
    end
  end

  assign pending = found_count;

  // free slots less those held by capsules that may still reject
  always @* begin
    free = 3'd0;
    first_free = 2'd0;
    for (k = 3; k >= 0; k = k - 1) begin
      if (!valid[k]) begin
        free = free + 3'd1;
        first_free = k[1:0];
      end
    end
  end

  assign room = free > {1'b0, reserved};

  always @(posedge clk) begin
    if (rst) begin
      valid <= 4'd0;
    end else if (add && !hit) begin
      valid[first_free] <= 1'b1;
    end else if (remove != 3'd0 && hit && found_count == {5'd0, remove}) begin
      valid[found] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (add && !hit) begin
      slot_qid[first_free] <= qid;
      count[first_free] <= 8'd1;
    end else if (add) begin
      count[found] <= found_count + 8'd1;
    end else if (remove != 3'd0 && hit) begin
      count[found] <= found_count - {5'd0, remove};
    end
  end

endmodule
