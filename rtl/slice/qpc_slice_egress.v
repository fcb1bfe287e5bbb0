module qpc_slice_egress #(
  parameter WIDTH = 128,
  parameter DEPTH = 2,
  parameter INDEX_BITS = 1,
  parameter CREDITS = 2
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire [1:0]       reserved,
  output wire             room,
  input  wire             credit_in,
  output reg              out_valid,
  output reg  [WIDTH-1:0] out_data,
  output wire             busy
);

  reg                  credit_edge;
  reg  [1:0]           credits;
  wire                 queued;
  wire [WIDTH-1:0]     head_data;
  wire [INDEX_BITS:0]  count;
  wire                 send;
  wire                 send_head;
  wire                 bypass;
  wire [4:0]           used;

  // a push goes straight to the edge register when nothing waits ahead of it,
  // which keeps a command to the ten-cycle hit latency
  assign send = ((credits != 2'd0) | credit_edge) & (queued | push);
  assign send_head = send & queued;
  assign bypass = send & ~queued;
  assign used = {{(4-INDEX_BITS){1'b0}}, count} + {3'd0, reserved};
  assign room = (used < DEPTH);
  assign busy = queued | out_valid | credit_edge | (credits != CREDITS[1:0]);

  qpc_slice_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH      (DEPTH),
    .INDEX_BITS (INDEX_BITS)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (push & ~bypass),
    .push_data  (push_data),
    .pop        (send_head),
    .head_valid (queued),
    .head_data  (head_data),
    .count      (count)
  );

  always @(posedge clk) begin
    if (rst) begin
      credit_edge <= 1'b0;
      credits <= CREDITS[1:0];
      out_valid <= 1'b0;
      out_data <= {WIDTH{1'b0}};
    end else begin
      credit_edge <= credit_in;
      credits <= credits - {1'b0, send} + {1'b0, credit_edge};
      out_valid <= send;
      if (send_head) begin
        out_data <= head_data;
      end else if (bypass) begin
        out_data <= push_data;
      end
    end
  end

endmodule
