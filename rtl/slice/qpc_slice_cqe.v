module qpc_slice_cqe (
  input  wire         clk,
  input  wire         rst,

  input  wire         record_push,
  input  wire [70:0]  record_data,
  input  wire [1:0]   reserved,
  output wire         room,

  output wire [4:0]   rd_entry,
  input  wire [251:0] rd_items,
  output reg          free_valid,
  output reg  [4:0]   free_entry,

  input  wire         cqe_credit,
  output reg          cqe_valid,
  output reg  [127:0] cqe_data,

  output wire         busy
);

  wire        queued;
  wire [70:0] queued_record;
  wire        record_valid;
  wire [70:0] record;
  wire [1:0]  record_count;
  wire [4:0]  entry;
  wire [13:0] qid;
  wire [15:0] sq_head;
  wire [15:0] cq_start;
  wire [15:0] depth;
  wire        phase_start;
  wire [2:0]  count;

  reg         credit_edge;
  reg  [1:0]  credits;
  reg         started;
  reg  [1:0]  index;
  reg  [15:0] position;
  reg         position_phase;
  wire [15:0] current;
  wire        current_phase;
  wire [62:0] item;
  wire        send;
  wire        last;

  qpc_slice_fifo #(
    .WIDTH      (71),
    .DEPTH      (2),
    .INDEX_BITS (1)
  ) u_record_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (record_push),
    .push_data  (record_data),
    .pop        (send & last),
    .head_valid (queued),
    .head_data  (queued_record),
    .count      (record_count)
  );

  // a record pushed into an empty queue gives its first entry in the same
  // cycle, and it is popped at once when that entry is its last
  assign record_valid = queued | record_push;
  assign record = queued ? queued_record : record_data;

  assign room = ({1'b0, record_count} + {1'b0, reserved}) < 3'd2;

  assign entry = record[70:66];
  assign qid = record[65:52];
  assign sq_head = record[51:36];
  assign cq_start = record[35:20];
  assign depth = record[19:4];
  assign phase_start = record[3];
  assign count = record[2:0];

  // one entry a cycle, each at its own CQ position
  assign rd_entry = entry;
  assign item = rd_items[63*index +: 63];
  assign current = started ? position : cq_start;
  assign current_phase = started ? position_phase : phase_start;
  assign send = record_valid & ((credits != 2'd0) | credit_edge);
  assign last = ({1'b0, index} + 3'd1) >= count;

  always @(posedge clk) begin
    if (rst) begin
      credit_edge <= 1'b0;
      credits <= 2'd2;
      started <= 1'b0;
      index <= 2'd0;
      free_valid <= 1'b0;
      free_entry <= 5'd0;
      cqe_valid <= 1'b0;
      cqe_data <= 128'd0;
    end else begin
      credit_edge <= cqe_credit;
      credits <= credits - {1'b0, send} + {1'b0, credit_edge};
      cqe_valid <= send;
      free_valid <= send & last;
      if (send) begin
        cqe_data <= {item[62:48], current_phase, item[47:32], 2'b00, qid, sq_head, 32'd0, item[31:0]};
        free_entry <= entry;
        started <= ~last;
        index <= last ? 2'd0 : index + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (send) begin
      position <= (current == depth) ? 16'd0 : current + 16'd1;
      position_phase <= (current == depth) ? ~current_phase : current_phase;
    end
  end

  assign busy = queued | record_push | cqe_valid | free_valid | credit_edge | (credits != 2'd2);

endmodule
