module qpc_slice #(
  parameter MERGE_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         wake,
  input  wire [2:0]   slice_id,
  output wire         init_done,

  input  wire         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]   scan_out,

  input  wire         cap_valid,
  input  wire [127:0] cap_data,
  output wire         cap_credit,
  input  wire         cpl_valid,
  input  wire [63:0]  cpl_data,
  output wire         cpl_credit,
  input  wire         cpl_accepted,
  input  wire         fill_valid,
  input  wire [127:0] fill_data,
  input  wire         adm_valid,
  input  wire [63:0]  adm_data,
  output wire         adm_credit,

  output wire         cmd_valid,
  output wire [127:0] cmd_data,
  input  wire         cmd_credit,
  output wire         cqe_valid,
  output wire [127:0] cqe_data,
  input  wire         cqe_credit,
  input  wire         cqe_taken,
  output wire         req_valid,
  output wire [127:0] req_data,
  input  wire         req_credit,
  output wire         ack_valid,
  output wire [63:0]  ack_data,
  input  wire         ack_credit,

  input  wire         chain_in_valid,
  input  wire [47:0]  chain_in_data,
  output wire         chain_out_valid,
  output wire [47:0]  chain_out_data
);

  localparam [2:0] KIND_CAPSULE = 3'd0;
  localparam [2:0] KIND_POST    = 3'd1;
  localparam [2:0] KIND_BAD     = 3'd4;
  localparam [2:0] KIND_INSTALL = 3'd5;
  localparam [2:0] KIND_ALLOC   = 3'd6;

  wire         gated_clk;
  reg          reset;
  reg          reset_last;
  reg  [15:0]  epoch;
  wire [15:0]  epoch_next;
  wire         generation;
  wire         hold_epoch;
  reg  [7:0]   walk_count;
  reg          walk_done;
  wire         walking;
  wire         busy;
  integer      epoch_bit;

  // root clock gate
  qpc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | reset | busy | wake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign scan_out = 8'd0;

  // reset edge register and epoch
  // the epoch has no reset, so that it advances at every core reset. its bit 0
  // is the generation in the command tag, and the whole count goes with every
  // record written to the store, so that records written before a reset are
  // recognised when they are fetched again
  always @(posedge gated_clk) begin
    reset <= rst;
    reset_last <= reset;
  end

  // each bit is set in the branches of an if, so that an unknown epoch at
  // power-up is known after the first reset in a four-state simulation
  assign hold_epoch = ~reset | reset_last;
  assign epoch_next = epoch + 16'd1;
  assign generation = epoch[0];

  always @(posedge gated_clk) begin
    for (epoch_bit = 0; epoch_bit < 16; epoch_bit = epoch_bit + 1) begin
      if (hold_epoch) begin
        epoch[epoch_bit] <= epoch[epoch_bit];
      end else if (epoch_next[epoch_bit]) begin
        epoch[epoch_bit] <= 1'b1;
      end else begin
        epoch[epoch_bit] <= 1'b0;
      end
    end
  end

  // tag invalidate walk
  // init_done has a flop of its own, since the count also drives the clock
  // gate and the tag memory and is too slow for the output budget
  always @(posedge gated_clk) begin
    if (reset) begin
      walk_count <= 8'd0;
      walk_done <= 1'b0;
    end else begin
      if (walking) begin
        walk_count <= walk_count + 8'd1;
      end
      walk_done <= walk_count[7];
    end
  end

  assign walking = ~walk_count[7];
  assign init_done = walk_done;

  // ingress
  wire         capsule_valid;
  wire [127:0] capsule_data;
  wire         capsule_pop;
  wire         completion_announce;
  wire         completion_valid;
  wire [63:0]  completion_data;
  wire         completion_pop;
  wire         fill_head_valid;
  wire [98:0]  fill_head_data;
  wire         fill_pop;
  wire         fill_arrive_valid;
  wire [15:0]  fill_arrive_key;
  wire         fill_take;
  wire         fill_drop;
  wire         admin_valid;
  wire [63:0]  admin_data;
  wire         admin_pop;
  wire         capsule_event;
  wire         ingress_busy;

  qpc_slice_ingress u_ingress (
    .clk              (gated_clk),
    .rst              (reset),
    .init_done        (init_done),
    .epoch            (epoch),
    .cap_valid        (cap_valid),
    .cap_data         (cap_data),
    .cap_credit       (cap_credit),
    .cpl_valid        (cpl_valid),
    .cpl_data         (cpl_data),
    .cpl_credit       (cpl_credit),
    .cpl_accepted     (cpl_accepted),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .adm_valid        (adm_valid),
    .adm_data         (adm_data),
    .adm_credit       (adm_credit),
    .capsule_valid    (capsule_valid),
    .capsule_data     (capsule_data),
    .capsule_pop      (capsule_pop),
    .completion_announce (completion_announce),
    .completion_valid (completion_valid),
    .completion_data  (completion_data),
    .completion_pop   (completion_pop),
    .fill_arrive_valid (fill_arrive_valid),
    .fill_arrive_key  (fill_arrive_key),
    .fill_take        (fill_take),
    .fill_drop        (fill_drop),
    .fill_head_valid  (fill_head_valid),
    .fill_head_data   (fill_head_data),
    .fill_pop         (fill_pop),
    .admin_valid      (admin_valid),
    .admin_data       (admin_data),
    .admin_pop        (admin_pop),
    .capsule_event    (capsule_event),
    .busy             (ingress_busy)
  );

  // pipeline stage signals
  wire         issue;
  wire [6:0]   issue_set;
  wire         s2_valid;
  wire [2:0]   s2_kind;
  wire [13:0]  s2_qid;
  wire [127:0] s2_payload;
  wire         s2_replay;
  wire         s2_list;
  wire [2:0]   s2_entry;
  wire         s2_found;
  wire [3:0]   s2_place;
  wire [7:0]   s2_slot;
  wire [1:0]   s2_way;
  wire         s2_void;
  wire         s2_change;
  wire         s2_hold_command;
  wire         s2_hold_reject;
  wire         s2_hold_record;
  wire         s2_hold_ack;
  wire         s2_hold_request;
  wire         s2_hold_entry;
  wire         s2_hold_place;
  wire [2:0]   s2_drain_index;
  wire         s2_ahead1;
  wire         s2_ahead2;
  wire [3:0]   s2_fresh2;
  wire [3:0]   s2_fresh3;
  wire [3:0]   s2_fill_ways;
  wire [3:0]   s2_replay_ways;

  wire         s3_valid;
  wire [2:0]   s3_kind;
  wire [13:0]  s3_qid;
  wire [127:0] s3_payload;
  wire [7:0]   s3_slot;
  wire [1:0]   s3_way;
  wire [82:0]  s3_context;
  wire         s3_forward;
  wire         s3_write;
  wire         s3_change;
  wire [63:0]  s3_tag_word;
  wire         s3_evict;
  wire [13:0]  s3_victim_qid;
  wire         s3_parked;
  wire         s3_hold_command;
  wire         s3_hold_reject;
  wire         s3_hold_record;
  wire         s3_hold_ack;
  wire         s3_hold_request;
  wire [2:0]   s3_drain_index;

  wire         s4_context_write;
  wire [6:0]   s4_set;
  wire [1:0]   s4_way;
  wire [82:0]  s4_context;
  wire         s4_tag_write;
  wire [6:0]   s4_tag_set;
  wire [63:0]  s4_tag_word;
  wire         s5_context_write;
  wire [82:0]  s5_context;

  // memories
  wire [63:0]  tag_data;
  wire [511:0] context_data;

  qpc_tag_ram u_tag_ram (
    .clk        (gated_clk),
    .enable     (walking | s4_tag_write | issue),
    .write      (walking | s4_tag_write),
    .address    (walking ? walk_count[6:0] : s4_tag_write ? s4_tag_set : issue_set),
    .write_data (walking ? 64'd0 : s4_tag_word),
    .read_data  (tag_data)
  );

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_context
      localparam integer WAY = m / 2;

      qpc_context_ram u_context_ram (
        .clk           (gated_clk),
        .read          (issue),
        .read_address  (issue_set),
        .read_data     (context_data[64*m +: 64]),
        .write         (s4_context_write & (s4_way == WAY[1:0])),
        .write_address (s4_set),
        .write_data    ((m % 2 == 0) ? s4_context[63:0] : {45'd0, s4_context[82:64]})
      );
    end
  endgenerate

  // ordering slots and completions
  wire         slot_valid;
  wire [7:0]   slot;
  wire         dispatch_valid;
  wire [7:0]   dispatch_slot;
  wire         done_valid;
  wire         done_ready;
  wire [13:0]  done_qid;
  wire [15:0]  done_cid;
  wire [14:0]  done_status;
  wire [31:0]  done_dw0;
  wire         accepted_event;
  wire         dropped_event;
  wire         slots_busy;

  qpc_slice_slots u_slots (
    .clk              (gated_clk),
    .rst              (reset),
    .generation       (generation),
    .completion_valid (completion_valid),
    .completion_data  (completion_data),
    .completion_pop   (completion_pop),
    .capsule_write    (s2_valid & (s2_kind == KIND_CAPSULE)),
    .capsule_slot     (s2_slot),
    .capsule_qid      (s2_qid),
    .capsule_cid      (s2_payload[15:0]),
    .held_valid       (s3_valid & (s3_kind == KIND_CAPSULE)),
    .held_slot        (s3_slot),
    .dispatch_valid   (dispatch_valid),
    .dispatch_slot    (dispatch_slot),
    .next_valid       (slot_valid),
    .next_slot        (slot),
    .done_valid       (done_valid),
    .done_ready       (done_ready),
    .done_qid         (done_qid),
    .done_cid         (done_cid),
    .done_status      (done_status),
    .done_dw0         (done_dw0),
    .accepted_event   (accepted_event),
    .dropped_event    (dropped_event),
    .busy             (slots_busy)
  );

  // merge insert
  wire         reject_push;
  wire [13:0]  reject_qid;
  wire [15:0]  reject_cid;
  wire [14:0]  reject_status;
  wire         reject_room;
  wire         ins_valid;
  wire         ins_ready;
  wire [13:0]  ins_qid;
  wire [15:0]  ins_cid;
  wire [14:0]  ins_status;
  wire [31:0]  ins_dw0;
  wire         ins_backend;
  wire         insert_busy;

  qpc_slice_insert u_insert (
    .clk           (gated_clk),
    .rst           (reset),
    .completion_announce (completion_announce),
    .completion_drop (dropped_event),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_qid      (done_qid),
    .done_cid      (done_cid),
    .done_status   (done_status),
    .done_dw0      (done_dw0),
    .reject_push   (reject_push),
    .reject_qid    (reject_qid),
    .reject_cid    (reject_cid),
    .reject_status (reject_status),
    .reserved      ({1'b0, s2_hold_reject} + {1'b0, s3_hold_reject} + {1'b0, reject_push}),
    .room          (reject_room),
    .ins_valid     (ins_valid),
    .ins_ready     (ins_ready),
    .ins_qid       (ins_qid),
    .ins_cid       (ins_cid),
    .ins_status    (ins_status),
    .ins_dw0       (ins_dw0),
    .ins_backend   (ins_backend),
    .busy          (insert_busy)
  );

  // merge buffer and registers
  wire         cfg_enable;
  wire [7:0]   cfg_hold;
  wire [2:0]   cfg_fold_max;
  wire         flush_valid;
  wire [13:0]  flush_qid;
  wire         post_valid;
  wire         post_ready;
  wire [13:0]  post_qid;
  wire [4:0]   post_entry;
  wire [2:0]   post_count;
  wire [2:0]   post_backend;
  wire [4:0]   rd_entry;
  wire [251:0] rd_items;
  wire         free_valid;
  wire [4:0]   free_entry;
  wire [5:0]   merge_used;
  wire         post_parked;
  wire [4:0]   post_parked_entry;
  wire         post_resumed;
  wire [4:0]   post_resumed_entry;
  wire         merge_busy;
  wire         regs_busy;

  qpc_merge_buffer #(
    .DEPTH (MERGE_DEPTH)
  ) u_merge_buffer (
    .clk          (gated_clk),
    .rst          (reset),
    .cfg_enable   (cfg_enable),
    .cfg_hold     (cfg_hold),
    .cfg_fold_max (cfg_fold_max),
    .ins_valid    (ins_valid),
    .ins_ready    (ins_ready),
    .ins_qid      (ins_qid),
    .ins_cid      (ins_cid),
    .ins_status   (ins_status),
    .ins_dw0      (ins_dw0),
    .ins_backend  (ins_backend),
    .flush_valid  (flush_valid),
    .flush_qid    (flush_qid),
    .post_valid   (post_valid),
    .post_ready   (post_ready),
    .post_qid     (post_qid),
    .post_entry   (post_entry),
    .post_count   (post_count),
    .post_backend (post_backend),
    .park_valid   (post_parked),
    .park_entry   (post_parked_entry),
    .resume_valid (post_resumed),
    .resume_entry (post_resumed_entry),
    .rd_entry     (rd_entry),
    .rd_items     (rd_items),
    .free_valid   (free_valid),
    .free_entry   (free_entry),
    .used         (merge_used),
    .busy         (merge_busy)
  );

  wire         hit_event;
  wire         miss_event;
  wire         reject_event;
  wire         eviction_event;
  wire         invalid_event;
  wire [3:0]   miss_used;
  wire [3:0]   drain_used;

  qpc_slice_regs u_regs (
    .clk             (gated_clk),
    .rst             (reset),
    .slice_id        (slice_id),
    .init_done       (init_done),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .cfg_enable      (cfg_enable),
    .cfg_hold        (cfg_hold),
    .cfg_fold_max    (cfg_fold_max),
    .ev_capsule      (capsule_event),
    .ev_hit          (hit_event),
    .ev_miss         (miss_event),
    .ev_completion   (accepted_event),
    .ev_dropped      (dropped_event),
    .ev_fill_dropped (fill_drop),
    .ev_post         (post_valid & post_ready),
    .ev_reject       (reject_event),
    .ev_eviction     (eviction_event),
    .ev_invalid      (invalid_event),
    .st_miss_used    (miss_used),
    .st_merge_used   (merge_used),
    .st_drain_used   (drain_used),
    .busy            (regs_busy)
  );

  // miss table
  wire         capsule_found;
  wire [2:0]   capsule_entry;
  wire         capsule_behind;
  wire         post_found;
  wire [2:0]   post_entry_found;
  wire         admin_found;
  wire [2:0]   admin_entry;
  wire         install_valid;
  wire [2:0]   install_entry;
  wire [1:0]   install_way;
  wire         install_void;
  wire [3:0]   entry_free;
  wire [4:0]   place_free;
  wire [2:0]   next_entry;
  wire [3:0]   next_place;
  wire         alloc_valid;
  wire [2:0]   alloc_entry;
  wire [13:0]  alloc_qid;
  wire         replay_valid;
  wire [2:0]   replay_entry;
  wire         replay_list;
  wire [2:0]   replay_kind;
  wire [127:0] replay_payload;
  wire [13:0]  replay_qid;
  wire         replay_void;
  wire         issue_replay;
  wire         issue_alloc;
  wire         issue_install;
  wire         park_valid;
  wire         park_new;
  wire [2:0]   park_entry;
  wire         park_list;
  wire [3:0]   park_place;
  wire [2:0]   park_kind;
  wire [127:0] park_payload;
  wire [13:0]  park_qid;
  wire         retire_valid;
  wire [2:0]   retire_entry;
  wire         retire_list;
  wire         retire_hit;
  wire         alloc_done;
  wire [2:0]   alloc_done_entry;
  wire         alloc_done_found;
  wire [1:0]   alloc_done_way;
  wire [3:0]   fill_ways;
  wire [3:0]   replay_ways;
  wire         miss_busy;

  qpc_slice_miss u_miss (
    .clk                (gated_clk),
    .rst                (reset),
    .capsule_qid        (capsule_data[29:16]),
    .capsule_found      (capsule_found),
    .capsule_entry      (capsule_entry),
    .capsule_behind     (capsule_behind),
    .post_qid           (post_qid),
    .post_found         (post_found),
    .post_entry         (post_entry_found),
    .admin_qid          (admin_data[15:2]),
    .admin_found        (admin_found),
    .admin_entry        (admin_entry),
    .arrive_valid       (fill_arrive_valid),
    .arrive_key         (fill_arrive_key),
    .arrive_take        (fill_take),
    .fill_valid         (fill_head_valid),
    .fill_key           (fill_head_data[15:0]),
    .fill_state         (fill_head_data[98:97]),
    .install_valid      (install_valid),
    .install_entry      (install_entry),
    .install_way        (install_way),
    .install_void       (install_void),
    .held_entry_valid   (s2_hold_entry),
    .held_entry         (s2_entry),
    .held_place_valid   (s2_hold_place),
    .held_place         (s2_place),
    .entry_free         (entry_free),
    .place_free         (place_free),
    .next_entry         (next_entry),
    .next_place         (next_place),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .alloc_qid          (alloc_qid),
    .replay_valid       (replay_valid),
    .replay_entry       (replay_entry),
    .replay_list        (replay_list),
    .replay_kind        (replay_kind),
    .replay_payload     (replay_payload),
    .replay_qid         (replay_qid),
    .replay_void        (replay_void),
    .issue_replay       (issue_replay),
    .issue_alloc        (issue_alloc),
    .issue_install      (issue_install),
    .s2_parking         (s2_valid & s2_found & ~s2_replay & (s2_kind != KIND_INSTALL) & (s2_kind != KIND_ALLOC) & (s2_kind != KIND_BAD)),
    .s2_target          (s2_entry),
    .park_valid         (park_valid),
    .park_new           (park_new),
    .park_entry         (park_entry),
    .park_list          (park_list),
    .park_place         (park_place),
    .park_kind          (park_kind),
    .park_payload       (park_payload),
    .park_qid           (park_qid),
    .retire_valid       (retire_valid),
    .retire_entry       (retire_entry),
    .retire_list        (retire_list),
    .retire_hit         (retire_hit),
    .alloc_done         (alloc_done),
    .alloc_done_entry   (alloc_done_entry),
    .alloc_done_found   (alloc_done_found),
    .alloc_done_way     (alloc_done_way),
    .fill_ways          (fill_ways),
    .replay_ways        (replay_ways),
    .used               (miss_used),
    .busy               (miss_busy)
  );

  // posts that wait for a fill, so the merge buffer can tell them apart
  assign post_parked = park_valid & (park_kind == KIND_POST);
  assign post_parked_entry = park_payload[4:0];
  assign post_resumed = retire_valid & retire_hit & retire_list;
  assign post_resumed_entry = s2_payload[4:0];

  // rejects still to post, by queue
  wire [7:0]   rejects_pending;
  wire         reject_add;
  wire [2:0]   reject_remove;
  wire         reject_track_room;

  qpc_slice_rejects u_rejects (
    .clk      (gated_clk),
    .rst      (reset),
    .reserved ({1'b0, s2_hold_reject} + {1'b0, s3_hold_reject}),
    .room     (reject_track_room),
    .qid      (s3_qid),
    .pending  (rejects_pending),
    .add      (reject_add),
    .remove   (reject_remove)
  );

  // drain tracker
  wire         post_draining;
  wire         replay_draining;
  wire         update_draining;
  wire [2:0]   update_drain_index;
  wire [15:0]  update_drain_tag;
  wire         drain_free;
  wire [2:0]   drain_free_index;
  wire         drain_add;
  wire [2:0]   drain_add_index;
  wire [15:0]  drain_add_tag;
  wire         drain_remove;
  wire [2:0]   drain_remove_index;

  qpc_slice_drain u_drain (
    .clk          (gated_clk),
    .rst          (reset),
    .post_qid     (post_qid),
    .post_hit     (post_draining),
    .replay_qid   (replay_qid),
    .replay_hit   (replay_draining),
    .update_qid   (s3_qid),
    .update_hit   (update_draining),
    .update_index (update_drain_index),
    .update_tag   (update_drain_tag),
    .free_valid   (drain_free),
    .free_index   (drain_free_index),
    .add_valid    (drain_add),
    .add_index    (drain_add_index),
    .add_qid      (s3_qid),
    .add_tag      (drain_add_tag),
    .remove_valid (drain_remove),
    .remove_index (drain_remove_index),
    .used         (drain_used)
  );

  // egress
  wire         command_push;
  wire [127:0] command_data;
  wire         command_room;
  wire         command_busy;
  wire         record_push;
  wire [70:0]  record_data;
  wire         record_room;
  wire         cqe_busy;
  wire         ack_push;
  wire [63:0]  ack_push_data;
  wire         ack_room;
  wire         ack_busy;
  wire         retire;
  wire [4:0]   stamp;
  wire         pending_busy;
  wire         request_push;
  wire [141:0] request_data;
  wire         request_room;
  wire         fabric_busy;

  qpc_slice_egress #(
    .WIDTH      (128),
    .DEPTH      (2),
    .INDEX_BITS (1),
    .CREDITS    (2)
  ) u_command_out (
    .clk        (gated_clk),
    .rst        (reset),
    .push       (command_push),
    .push_data  (command_data),
    .reserved   ({1'b0, s2_hold_command} + {1'b0, s3_hold_command}),
    .room       (command_room),
    .credit_in  (cmd_credit),
    .out_valid  (cmd_valid),
    .out_data   (cmd_data),
    .busy       (command_busy)
  );

  // entries of the slice not yet taken on tr_cqe, counted down by the top's
  // retire pulses
  qpc_slice_pending u_pending (
    .clk          (gated_clk),
    .rst          (reset),
    .cqe_taken    (cqe_taken),
    .record_push  (record_push),
    .record_count (record_data[2:0]),
    .retire       (retire),
    .stamp        (stamp),
    .busy         (pending_busy)
  );

  qpc_slice_ack_out u_ack_out (
    .clk        (gated_clk),
    .rst        (reset),
    .push       (ack_push),
    .push_data  (ack_push_data),
    .stamp      (stamp),
    .retire     (retire),
    .reserved   ({1'b0, s2_hold_ack} + {1'b0, s3_hold_ack} + {1'b0, ack_push}),
    .room       (ack_room),
    .credit_in  (ack_credit),
    .out_valid  (ack_valid),
    .out_data   (ack_data),
    .busy       (ack_busy)
  );

  qpc_slice_cqe u_cqe (
    .clk         (gated_clk),
    .rst         (reset),
    .record_push (record_push),
    .record_data (record_data),
    .reserved    ({1'b0, s2_hold_record} + {1'b0, s3_hold_record} + {1'b0, record_push}),
    .room        (record_room),
    .rd_entry    (rd_entry),
    .rd_items    (rd_items),
    .free_valid  (free_valid),
    .free_entry  (free_entry),
    .cqe_credit  (cqe_credit),
    .cqe_valid   (cqe_valid),
    .cqe_data    (cqe_data),
    .busy        (cqe_busy)
  );

  qpc_slice_fabric u_fabric (
    .clk        (gated_clk),
    .rst        (reset),
    .push       (request_push),
    .push_data  (request_data),
    .reserved   ({1'b0, s2_hold_request} + {1'b0, s3_hold_request} + {1'b0, request_push}),
    .room       (request_room),
    .req_credit (req_credit),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .busy       (fabric_busy)
  );

  // S1 issue
  wire         admin_done;
  wire         issue_busy;

  qpc_slice_issue u_issue (
    .clk                (gated_clk),
    .rst                (reset),
    .init_done          (init_done),
    .tag_write_now      (s4_tag_write),
    .capsule_valid      (capsule_valid),
    .capsule_data       (capsule_data),
    .capsule_pop        (capsule_pop),
    .post_valid         (post_valid),
    .post_ready         (post_ready),
    .post_qid           (post_qid),
    .post_entry         (post_entry),
    .post_count         (post_count),
    .post_backend       (post_backend),
    .admin_valid        (admin_valid),
    .admin_data         (admin_data),
    .admin_pop          (admin_pop),
    .fill_qid           (fill_head_data[15:2]),
    .fill_record        ({29'd0, fill_head_data[98:16]}),
    .fill_pop           (fill_pop),
    .capsule_found      (capsule_found),
    .capsule_entry      (capsule_entry),
    .capsule_behind     (capsule_behind),
    .post_found         (post_found),
    .post_entry_found   (post_entry_found),
    .admin_found        (admin_found),
    .admin_entry        (admin_entry),
    .install_valid      (install_valid),
    .install_entry      (install_entry),
    .install_way        (install_way),
    .install_void       (install_void),
    .entry_free         (entry_free),
    .place_free         (place_free),
    .next_entry         (next_entry),
    .next_place         (next_place),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .alloc_qid          (alloc_qid),
    .replay_valid       (replay_valid),
    .replay_entry       (replay_entry),
    .replay_list        (replay_list),
    .replay_kind        (replay_kind),
    .replay_payload     (replay_payload),
    .replay_qid         (replay_qid),
    .replay_void        (replay_void),
    .issue_replay       (issue_replay),
    .issue_alloc        (issue_alloc),
    .issue_install      (issue_install),
    .post_draining      (post_draining),
    .replay_draining    (replay_draining),
    .drain_free         (drain_free),
    .drain_free_index   (drain_free_index),
    .command_room       (command_room),
    .reject_room        (reject_room),
    .reject_track_room  (reject_track_room),
    .record_room        (record_room),
    .ack_room           (ack_room),
    .request_room       (request_room),
    .slot_valid         (slot_valid),
    .slot               (slot),
    .s3_valid           (s3_valid),
    .s3_kind            (s3_kind),
    .s3_set             (s3_qid[9:3]),
    .s3_change          (s3_change),
    .s3_write           (s3_write),
    .s3_way             (s3_way),
    .s4_context_write   (s4_context_write),
    .s4_set             (s4_set),
    .s4_way             (s4_way),
    .fill_ways          (fill_ways),
    .replay_ways        (replay_ways),
    .admin_done         (admin_done),
    .issue              (issue),
    .issue_set          (issue_set),
    .s2_valid           (s2_valid),
    .s2_kind            (s2_kind),
    .s2_qid             (s2_qid),
    .s2_payload         (s2_payload),
    .s2_replay          (s2_replay),
    .s2_list            (s2_list),
    .s2_entry           (s2_entry),
    .s2_found           (s2_found),
    .s2_place           (s2_place),
    .s2_slot            (s2_slot),
    .s2_way             (s2_way),
    .s2_void            (s2_void),
    .s2_change          (s2_change),
    .s2_hold_command    (s2_hold_command),
    .s2_hold_reject     (s2_hold_reject),
    .s2_hold_record     (s2_hold_record),
    .s2_hold_ack        (s2_hold_ack),
    .s2_hold_request    (s2_hold_request),
    .s2_hold_entry      (s2_hold_entry),
    .s2_hold_place      (s2_hold_place),
    .s2_drain_index     (s2_drain_index),
    .s2_ahead1          (s2_ahead1),
    .s2_ahead2          (s2_ahead2),
    .s2_fresh2          (s2_fresh2),
    .s2_fresh3          (s2_fresh3),
    .s2_fill_ways       (s2_fill_ways),
    .s2_replay_ways     (s2_replay_ways),
    .busy               (issue_busy)
  );

  // S2 lookup
  qpc_slice_lookup u_lookup (
    .clk              (gated_clk),
    .rst              (reset),
    .s2_valid         (s2_valid),
    .s2_kind          (s2_kind),
    .s2_qid           (s2_qid),
    .s2_payload       (s2_payload),
    .s2_replay        (s2_replay),
    .s2_list          (s2_list),
    .s2_entry         (s2_entry),
    .s2_found         (s2_found),
    .s2_place         (s2_place),
    .s2_slot          (s2_slot),
    .s2_way           (s2_way),
    .s2_void          (s2_void),
    .s2_change        (s2_change),
    .s2_hold_command  (s2_hold_command),
    .s2_hold_reject   (s2_hold_reject),
    .s2_hold_record   (s2_hold_record),
    .s2_hold_ack      (s2_hold_ack),
    .s2_hold_request  (s2_hold_request),
    .s2_drain_index   (s2_drain_index),
    .s2_ahead1        (s2_ahead1),
    .s2_ahead2        (s2_ahead2),
    .s2_fresh2        (s2_fresh2),
    .s2_fresh3        (s2_fresh3),
    .s2_fill_ways     (s2_fill_ways),
    .s2_replay_ways   (s2_replay_ways),
    .tag_data         (tag_data),
    .context_data     (context_data),
    .s4_context       (s4_context),
    .s4_tag_write     (s4_tag_write),
    .s4_tag_word      (s4_tag_word),
    .s5_context       (s5_context),
    .park_valid       (park_valid),
    .park_new         (park_new),
    .park_entry       (park_entry),
    .park_list        (park_list),
    .park_place       (park_place),
    .park_kind        (park_kind),
    .park_payload     (park_payload),
    .park_qid         (park_qid),
    .retire_valid     (retire_valid),
    .retire_entry     (retire_entry),
    .retire_list      (retire_list),
    .retire_hit       (retire_hit),
    .alloc_done       (alloc_done),
    .alloc_done_entry (alloc_done_entry),
    .alloc_done_found (alloc_done_found),
    .alloc_done_way   (alloc_done_way),
    .s3_valid         (s3_valid),
    .s3_kind          (s3_kind),
    .s3_qid           (s3_qid),
    .s3_payload       (s3_payload),
    .s3_slot          (s3_slot),
    .s3_way           (s3_way),
    .s3_context       (s3_context),
    .s3_forward       (s3_forward),
    .s3_write         (s3_write),
    .s3_change        (s3_change),
    .s3_tag_word      (s3_tag_word),
    .s3_evict         (s3_evict),
    .s3_victim_qid    (s3_victim_qid),
    .s3_parked        (s3_parked),
    .s3_hold_command  (s3_hold_command),
    .s3_hold_reject   (s3_hold_reject),
    .s3_hold_record   (s3_hold_record),
    .s3_hold_ack      (s3_hold_ack),
    .s3_hold_request  (s3_hold_request),
    .s3_drain_index   (s3_drain_index),
    .slice_id         (slice_id)
  );

  // S3 update and S4 write
  qpc_slice_update u_update (
    .clk                (gated_clk),
    .rst                (reset),
    .epoch              (epoch),
    .slice_id           (slice_id),
    .s3_valid           (s3_valid),
    .s3_kind            (s3_kind),
    .s3_qid             (s3_qid),
    .s3_payload         (s3_payload),
    .s3_slot            (s3_slot),
    .s3_way             (s3_way),
    .s3_context         (s3_context),
    .s3_forward         (s3_forward),
    .s3_write           (s3_write),
    .s3_tag_word        (s3_tag_word),
    .s3_evict           (s3_evict),
    .s3_victim_qid      (s3_victim_qid),
    .s3_drain_index     (s3_drain_index),
    .rejects_pending    (rejects_pending),
    .reject_add         (reject_add),
    .reject_remove      (reject_remove),
    .drain_hit          (update_draining),
    .drain_index        (update_drain_index),
    .drain_tag          (update_drain_tag),
    .command_push       (command_push),
    .command_data       (command_data),
    .reject_push        (reject_push),
    .reject_qid         (reject_qid),
    .reject_cid         (reject_cid),
    .reject_status      (reject_status),
    .record_push        (record_push),
    .record_data        (record_data),
    .ack_push           (ack_push),
    .ack_data           (ack_push_data),
    .request_push       (request_push),
    .request_data       (request_data),
    .drain_add          (drain_add),
    .drain_add_index    (drain_add_index),
    .drain_add_tag      (drain_add_tag),
    .drain_remove       (drain_remove),
    .drain_remove_index (drain_remove_index),
    .flush_valid        (flush_valid),
    .flush_qid          (flush_qid),
    .dispatch_valid     (dispatch_valid),
    .dispatch_slot      (dispatch_slot),
    .admin_done         (admin_done),
    .hit_event          (hit_event),
    .miss_event         (miss_event),
    .reject_event       (reject_event),
    .eviction_event     (eviction_event),
    .invalid_event      (invalid_event),
    .s4_context_write   (s4_context_write),
    .s4_set             (s4_set),
    .s4_way             (s4_way),
    .s4_context         (s4_context),
    .s4_tag_write       (s4_tag_write),
    .s4_tag_set         (s4_tag_set),
    .s4_tag_word        (s4_tag_word),
    .s5_context_write   (s5_context_write),
    .s5_context         (s5_context)
  );

  // clock stays on while any work or credit is outstanding, from registers
  // only, because the enable is needed early at the root gate
  assign busy = walking | ingress_busy | slots_busy | insert_busy | issue_busy
              | s3_valid | s3_parked | s4_context_write | s4_tag_write | s5_context_write
              | miss_busy | command_busy | ack_busy | cqe_busy | fabric_busy
              | merge_busy | regs_busy | flush_valid | pending_busy
              | reject_push | record_push | ack_push | request_push | ~walk_done;

endmodule
