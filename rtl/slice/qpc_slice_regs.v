module qpc_slice_regs (
  input  wire        clk,
  input  wire        rst,
  input  wire [2:0]  slice_id,
  input  wire        init_done,
  input  wire        chain_in_valid,
  input  wire [47:0] chain_in_data,
  output reg         chain_out_valid,
  output reg  [47:0] chain_out_data,
  output wire        cfg_enable,
  output wire [7:0]  cfg_hold,
  output wire [2:0]  cfg_fold_max,
  input  wire        ev_capsule,
  input  wire        ev_hit,
  input  wire        ev_miss,
  input  wire        ev_completion,
  input  wire        ev_dropped,
  input  wire        ev_fill_dropped,
  input  wire        ev_post,
  input  wire        ev_reject,
  input  wire        ev_eviction,
  input  wire        ev_invalid,
  input  wire [3:0]  st_miss_used,
  input  wire [5:0]  st_merge_used,
  input  wire [3:0]  st_drain_used,
  output wire        busy
);

  localparam COUNTERS = 9;

  integer n;

  // request fields
  wire [31:0] request_data;
  wire [5:0]  request_addr;
  wire [3:0]  request_target;
  wire        request_write;
  wire        request_resp;
  wire        request_epoch;
  wire        request_here;

  assign request_data = chain_in_data[31:0];
  assign request_addr = chain_in_data[37:32];
  assign request_target = chain_in_data[41:38];
  assign request_write = chain_in_data[42];
  assign request_resp = chain_in_data[43];
  assign request_epoch = chain_in_data[45];
  assign request_here = chain_in_valid & ~request_resp & (request_target == {1'b0, slice_id});

  // address decode
  wire                select_ctrl;
  wire                select_hold;
  wire                select_fold_max;
  wire                select_status;
  reg  [COUNTERS-1:0] select_counter;
  wire                mapped;
  wire                error;
  wire                write_enable;

  assign select_ctrl = request_addr == 6'h00;
  assign select_hold = request_addr == 6'h01;
  assign select_fold_max = request_addr == 6'h02;
  assign select_status = request_addr == 6'h03;

  always @(*) begin
    for (n = 0; n < COUNTERS; n = n + 1)
      select_counter[n] = request_addr == 6'h08 + n[5:0];
  end

  assign mapped = select_ctrl | select_hold | select_fold_max | select_status | (|select_counter);
  assign error = ~init_done | ~mapped;
  assign write_enable = request_here & request_write & ~error;

  // configuration
  reg       merge_enable;
  reg [7:0] merge_hold;
  reg [2:0] merge_fold_max;

  always @(posedge clk) begin
    if (rst) begin
      merge_enable <= 1'b1;
      merge_hold <= 8'd16;
      merge_fold_max <= 3'd4;
    end
    else begin
      if (write_enable && select_ctrl)
        merge_enable <= request_data[0];
      if (write_enable && select_hold)
        merge_hold <= request_data[7:0];
      if (write_enable && select_fold_max)
        merge_fold_max <= request_data[2:0];
    end
  end

  assign cfg_enable = merge_enable;
  assign cfg_hold = merge_hold;
  assign cfg_fold_max = merge_fold_max;

  // event counters
  // events and clears are registered first to keep the incrementers off the
  // pipeline and chain paths, and a clear lands one cycle after its write.
  // the upper half counts on a decoded carry out of the lower half, which keeps
  // the carry chain to 16 bits.
  reg [COUNTERS-1:0]    event_seen;
  reg [COUNTERS-1:0]    clear;
  reg [32*COUNTERS-1:0] counter;
  reg                   dropped_twice;
  wire [2*COUNTERS-1:0] event_step;

  always @(posedge clk) begin
    if (rst) begin
      event_seen <= {COUNTERS{1'b0}};
      clear <= {COUNTERS{1'b0}};
      dropped_twice <= 1'b0;
    end
    else begin
      event_seen <= {ev_invalid, ev_eviction, ev_reject, ev_post, ev_dropped | ev_fill_dropped, ev_completion, ev_miss, ev_hit, ev_capsule};
      clear <= {COUNTERS{write_enable}} & select_counter;
      dropped_twice <= ev_dropped & ev_fill_dropped;
    end
  end

  // a completion and a fill beat can be dropped in one cycle
  assign event_step = {{(COUNTERS-5){2'd1}}, dropped_twice ? 2'd2 : 2'd1, {4{2'd1}}};

  always @(posedge clk) begin
    for (n = 0; n < COUNTERS; n = n + 1) begin
      if (rst || clear[n])
        counter[32*n +: 32] <= 32'd0;
      else if (event_seen[n]) begin
        counter[32*n +: 16] <= counter[32*n +: 16] + {14'd0, event_step[2*n +: 2]};
        if (counter[32*n +: 16] > 16'hffff - {14'd0, event_step[2*n +: 2]})
          counter[32*n+16 +: 16] <= counter[32*n+16 +: 16] + 16'd1;
      end
    end
  end

  // read data
  reg [31:0] read_data;

  always @(*) begin
    read_data = 32'd0;
    if (select_ctrl)
      read_data = {31'd0, merge_enable};
    if (select_hold)
      read_data = {24'd0, merge_hold};
    if (select_fold_max)
      read_data = {29'd0, merge_fold_max};
    if (select_status)
      read_data = {17'd0, st_drain_used, st_merge_used, st_miss_used, init_done};
    for (n = 0; n < COUNTERS; n = n + 1) begin
      if (select_counter[n])
        read_data = counter[32*n +: 32];
    end
  end

  // chain stage
  // a write response repeats the write data, and a failed read returns zero
  wire [31:0] response_data;
  wire [47:0] response;

  assign response_data = request_write ? request_data : (error ? 32'd0 : read_data);
  assign response = {2'b00, request_epoch, error, 1'b1, request_write, request_target, request_addr, response_data};

  always @(posedge clk) begin
    if (rst)
      chain_out_valid <= 1'b0;
    else
      chain_out_valid <= chain_in_valid;
  end

  always @(posedge clk) begin
    if (chain_in_valid)
      chain_out_data <= request_here ? response : chain_in_data;
  end

  assign busy = chain_out_valid | (|event_seen) | (|clear);

endmodule
