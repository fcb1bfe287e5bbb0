module qpc_slice_fabric (
  input  wire         clk,
  input  wire         rst,

  input  wire         push,
  input  wire [141:0] push_data,
  input  wire [1:0]   reserved,
  output wire         room,

  input  wire         req_credit,
  output reg          req_valid,
  output reg  [127:0] req_data,

  output wire         busy
);

  wire         queued;
  wire [141:0] head;
  wire [1:0]   count;
  wire         evict;
  wire [13:0]  evict_qid;
  wire [111:0] record;
  wire         fill;
  wire [13:0]  fill_qid;
  reg          credit_edge;
  reg  [1:0]   credits;
  reg          evict_sent;
  wire         send;
  wire         send_evict;
  wire         pop;

  qpc_slice_fifo #(
    .WIDTH      (142),
    .DEPTH      (2),
    .INDEX_BITS (1)
  ) u_request_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (queued),
    .head_data  (head),
    .count      (count)
  );

  assign room = ({1'b0, count} + {1'b0, reserved}) < 3'd2;

  assign evict = head[141];
  assign evict_qid = head[140:127];
  assign record = head[126:15];
  assign fill = head[14];
  assign fill_qid = head[13:0];

  // the victim's eviction leaves ahead of the fill request for its way
  assign send = queued & ((credits != 2'd0) | credit_edge);
  assign send_evict = send & evict & ~evict_sent;
  assign pop = send & (~fill | ~evict | evict_sent);

  always @(posedge clk) begin
    if (rst) begin
      credit_edge <= 1'b0;
      credits <= 2'd2;
      evict_sent <= 1'b0;
      req_valid <= 1'b0;
      req_data <= 128'd0;
    end else begin
      credit_edge <= req_credit;
      credits <= credits - {1'b0, send} + {1'b0, credit_edge};
      req_valid <= send;
      if (send_evict) begin
        req_data <= {record, evict_qid, 2'd2};
      end else if (send) begin
        req_data <= {112'd0, fill_qid, 2'd1};
      end
      if (pop) begin
        evict_sent <= 1'b0;
      end else if (send_evict) begin
        evict_sent <= 1'b1;
      end
    end
  end

  assign busy = queued | req_valid | credit_edge | (credits != 2'd2);

endmodule
