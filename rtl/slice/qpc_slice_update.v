module qpc_slice_update (
  input  wire         clk,
  input  wire         rst,
  input  wire [15:0]  epoch,
  input  wire [2:0]   slice_id,

  input  wire         s3_valid,
  input  wire [2:0]   s3_kind,
  input  wire [13:0]  s3_qid,
  input  wire [127:0] s3_payload,
  input  wire [7:0]   s3_slot,
  input  wire [1:0]   s3_way,
  input  wire [82:0]  s3_context,
  input  wire         s3_forward,
  input  wire         s3_write,
  input  wire [63:0]  s3_tag_word,
  input  wire         s3_evict,
  input  wire [13:0]  s3_victim_qid,
  input  wire [2:0]   s3_drain_index,

  input  wire [7:0]   rejects_pending,
  output wire         reject_add,
  output wire [2:0]   reject_remove,
  input  wire         drain_hit,
  input  wire [2:0]   drain_index,
  input  wire [15:0]  drain_tag,

  output wire         command_push,
  output wire [127:0] command_data,
  output reg          reject_push,
  output reg  [13:0]  reject_qid,
  output reg  [15:0]  reject_cid,
  output reg  [14:0]  reject_status,
  output reg          record_push,
  output reg  [70:0]  record_data,
  output reg          ack_push,
  output reg  [63:0]  ack_data,
  output reg          request_push,
  output reg  [141:0] request_data,
  output wire         drain_add,
  output wire [2:0]   drain_add_index,
  output wire [15:0]  drain_add_tag,
  output wire         drain_remove,
  output wire [2:0]   drain_remove_index,
  output reg          flush_valid,
  output reg  [13:0]  flush_qid,
  output wire         dispatch_valid,
  output wire [7:0]   dispatch_slot,
  output wire         admin_done,

  output wire         hit_event,
  output wire         miss_event,
  output wire         reject_event,
  output wire         eviction_event,
  output wire         invalid_event,

  output reg          s4_context_write,
  output reg  [6:0]   s4_set,
  output reg  [1:0]   s4_way,
  output reg  [82:0]  s4_context,
  output reg          s4_tag_write,
  output reg  [6:0]   s4_tag_set,
  output reg  [63:0]  s4_tag_word,
  output reg          s5_context_write,
  output reg  [82:0]  s5_context
);

  localparam [2:0] KIND_CAPSULE = 3'd0;
  localparam [2:0] KIND_POST    = 3'd1;
  localparam [2:0] KIND_CREATE  = 3'd2;
  localparam [2:0] KIND_DELETE  = 3'd3;
  localparam [2:0] KIND_BAD     = 3'd4;
  localparam [2:0] KIND_INSTALL = 3'd5;
  localparam [2:0] KIND_ALLOC   = 3'd6;

  localparam [1:0] STATE_INVALID  = 2'd0;
  localparam [1:0] STATE_ACTIVE   = 2'd1;
  localparam [1:0] STATE_DRAINING = 2'd2;

  wire [82:0]  current;
  wire [15:0]  sq_head;
  wire [15:0]  sq_tail;
  wire [15:0]  cq_tail;
  wire [15:0]  depth;
  wire [15:0]  inflight;
  wire         phase;
  wire [1:0]   state;
  wire         active;
  wire         draining;

  wire         is_capsule;
  wire         is_post;
  wire         is_create;
  wire         is_delete;
  wire         is_bad;
  wire         is_install;
  wire         is_alloc;

  wire [15:0]  tail_next;
  wire         full;
  wire         dispatch;
  wire         reject;

  wire [4:0]   entry;
  wire [2:0]   count;
  wire [2:0]   backend;
  wire [17:0]  span;
  wire [17:0]  head_sum;
  wire [15:0]  head_wrapped;
  wire [15:0]  head_next;
  wire [17:0]  cq_sum;
  wire [15:0]  cq_once;
  wire [15:0]  cq_twice;
  wire [15:0]  cq_next;
  wire         phase_next;
  wire [15:0]  inflight_post;
  wire [2:0]   post_rejects;
  wire         drain_end;

  wire [15:0]  create_depth;
  wire         create_new;
  wire         delete_now;
  wire         delete_later;
  wire [7:0]   admin_status;

  reg  [82:0]  result;
  wire         tag_write;

  assign current = s3_forward ? s4_context : s3_context;
  assign sq_head = current[15:0];
  assign sq_tail = current[31:16];
  assign cq_tail = current[47:32];
  assign depth = current[63:48];
  assign inflight = current[79:64];
  assign phase = current[80];
  assign state = current[82:81];
  assign active = (state == STATE_ACTIVE);
  assign draining = (state == STATE_DRAINING);

  assign is_capsule = s3_valid & (s3_kind == KIND_CAPSULE);
  assign is_post = s3_valid & (s3_kind == KIND_POST);
  assign is_create = s3_valid & (s3_kind == KIND_CREATE);
  assign is_delete = s3_valid & (s3_kind == KIND_DELETE);
  assign is_bad = s3_valid & (s3_kind == KIND_BAD);
  assign is_install = s3_valid & (s3_kind == KIND_INSTALL);
  assign is_alloc = s3_valid & (s3_kind == KIND_ALLOC);

  // capsule
  assign tail_next = (sq_tail == depth) ? 16'd0 : sq_tail + 16'd1;
  assign full = (inflight == depth);
  assign dispatch = is_capsule & active & ~full;
  assign reject = is_capsule & (draining | (active & full));

  // post
  // a queue of depth 1 or 2 can wrap its CQ twice in one post of four, so the
  // tail is taken modulo depth + 1 with up to two subtractions
  assign entry = s3_payload[4:0];
  assign count = s3_payload[7:5];
  assign backend = s3_payload[10:8];
  assign span = {2'b00, depth} + 18'd1;
  assign head_sum = {2'b00, sq_head} + {15'd0, backend};
  assign head_wrapped = sq_head + {13'd0, backend} - depth - 16'd1;
  assign head_next = (head_sum >= span) ? head_wrapped : head_sum[15:0];
  assign cq_sum = {2'b00, cq_tail} + {15'd0, count};
  assign cq_once = cq_tail + {13'd0, count} - depth - 16'd1;
  assign cq_twice = cq_tail + {13'd0, count} - {depth[14:0], 1'b0} - 16'd2;
  assign cq_next = (cq_sum >= {span[16:0], 1'b0}) ? cq_twice
                 : (cq_sum >= span) ? cq_once
                 : cq_sum[15:0];
  assign phase_next = ((cq_sum >= span) & (cq_sum < {span[16:0], 1'b0})) ? ~phase : phase;
  assign inflight_post = inflight - {13'd0, backend};
  assign post_rejects = count - backend;

  // a queue is invalidated only with nothing of it left to post, counting the
  // rejects still on their way, so that no reject posts to an INVALID queue
  assign drain_end = is_post & draining & (inflight_post == 16'd0) & (rejects_pending == {5'd0, post_rejects});

  // admin
  assign create_depth = (s3_payload[31:16] == 16'd0) ? 16'd1 : s3_payload[31:16];
  assign create_new = is_create & ~active & ~draining;
  assign delete_now = is_delete & active & (inflight == 16'd0) & (rejects_pending == 8'd0);
  assign delete_later = is_delete & active & ~delete_now;
  assign admin_status = (is_create & active) ? 8'd1
                      : ((is_create | is_delete) & draining) ? 8'd3
                      : (is_delete & ~active) ? 8'd2
                      : is_bad ? 8'd4
                      : 8'd0;

  // new context
  always @* begin
    result = current;
    if (is_install) begin
      result = s3_context;
    end else if (dispatch) begin
      result[31:16] = tail_next;
      result[79:64] = inflight + 16'd1;
    end else if (is_post) begin
      result[15:0] = head_next;
      result[47:32] = cq_next;
      result[79:64] = inflight_post;
      result[80] = phase_next;
      if (drain_end) begin
        result[82:81] = STATE_INVALID;
      end
    end else if (create_new) begin
      result = {STATE_ACTIVE, 1'b1, 16'd0, create_depth, 48'd0};
    end else if (delete_now) begin
      result[82:81] = STATE_INVALID;
    end else if (delete_later) begin
      result[82:81] = STATE_DRAINING;
    end
  end

  assign tag_write = is_install | (is_alloc & s3_evict) | delete_now | drain_end;

  // outputs
  assign command_push = dispatch;
  assign command_data = {s3_payload[127:32], 2'b00, s3_qid, 4'b0000, epoch[0], slice_id, s3_slot};
  assign dispatch_valid = dispatch;
  assign dispatch_slot = s3_slot;

  // every output but the command leaves from a register after S3, which keeps
  // the update off the paths into the output queues
  always @(posedge clk) begin
    if (rst) begin
      reject_push <= 1'b0;
      record_push <= 1'b0;
      ack_push <= 1'b0;
      request_push <= 1'b0;
    end else begin
      reject_push <= reject;
      record_push <= is_post;
      ack_push <= is_create | (is_delete & ~delete_later) | is_bad | (drain_end & drain_hit);
      request_push <= is_alloc | delete_now | drain_end;
    end
  end

  always @(posedge clk) begin
    if (s3_valid) begin
      reject_qid <= s3_qid;
      reject_cid <= s3_payload[15:0];
      reject_status <= draining ? 15'h4101 : 15'h0102;
      record_data <= {entry, s3_qid, head_next, cq_tail, depth, phase, count};
      if (drain_end) begin
        ack_data <= {drain_tag, 24'd0, 8'd0, s3_qid, 2'd2};
      end else begin
        ack_data <= {s3_payload[63:48], 24'd0, admin_status, s3_qid, s3_payload[1:0]};
      end
      if (is_alloc) begin
        request_data <= {s3_evict, s3_victim_qid, 13'd0, epoch, s3_context, 1'b1, s3_qid};
      end else begin
        request_data <= {1'b1, s3_qid, 13'd0, epoch, result, 1'b0, s3_qid};
      end
    end
  end

  assign drain_add = delete_later;
  assign drain_add_index = s3_drain_index;
  assign drain_add_tag = s3_payload[63:48];
  assign drain_remove = drain_end & drain_hit;
  assign drain_remove_index = drain_index;

  assign admin_done = is_create | is_delete | is_bad;

  assign hit_event = s3_valid & ((s3_kind == KIND_CAPSULE) | (s3_kind == KIND_POST) | (s3_kind == KIND_CREATE) | (s3_kind == KIND_DELETE));
  assign miss_event = is_alloc;
  assign reject_event = reject;
  assign reject_add = reject;
  assign reject_remove = is_post ? post_rejects : 3'd0;
  assign eviction_event = (is_alloc & s3_evict) | delete_now | drain_end;
  assign invalid_event = is_capsule & ~active & ~draining;

  always @(posedge clk) begin
    if (rst) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= delete_later;
    end
  end

  always @(posedge clk) begin
    if (delete_later) begin
      flush_qid <= s3_qid;
    end
  end

  // S4 and the cycle after it
  always @(posedge clk) begin
    if (rst) begin
      s4_context_write <= 1'b0;
      s4_tag_write <= 1'b0;
      s5_context_write <= 1'b0;
    end else begin
      s4_context_write <= s3_valid & s3_write;
      s4_tag_write <= tag_write;
      s5_context_write <= s4_context_write;
    end
  end

  always @(posedge clk) begin
    if (s3_valid) begin
      s4_set <= s3_qid[9:3];
      s4_way <= s3_way;
      s4_context <= result;
      s4_tag_set <= s3_qid[9:3];
      s4_tag_word <= s3_tag_word;
    end
    s5_context <= s4_context;
  end

endmodule
