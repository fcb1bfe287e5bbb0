module qpc_slice_issue (
  input  wire         clk,
  input  wire         rst,
  input  wire         init_done,
  input  wire         tag_write_now,

  input  wire         capsule_valid,
  input  wire [127:0] capsule_data,
  output wire         capsule_pop,
  input  wire         post_valid,
  output wire         post_ready,
  input  wire [13:0]  post_qid,
  input  wire [4:0]   post_entry,
  input  wire [2:0]   post_count,
  input  wire [2:0]   post_backend,
  input  wire         admin_valid,
  input  wire [63:0]  admin_data,
  output wire         admin_pop,
  input  wire [13:0]  fill_qid,
  input  wire [111:0] fill_record,
  output wire         fill_pop,

  input  wire         capsule_found,
  input  wire [2:0]   capsule_entry,
  input  wire         capsule_behind,
  input  wire         post_found,
  input  wire [2:0]   post_entry_found,
  input  wire         admin_found,
  input  wire [2:0]   admin_entry,
  input  wire         install_valid,
  input  wire [2:0]   install_entry,
  input  wire [1:0]   install_way,
  input  wire         install_void,
  input  wire [3:0]   entry_free,
  input  wire [4:0]   place_free,
  input  wire [2:0]   next_entry,
  input  wire [3:0]   next_place,
  input  wire         alloc_valid,
  input  wire [2:0]   alloc_entry,
  input  wire [13:0]  alloc_qid,
  input  wire         replay_valid,
  input  wire [2:0]   replay_entry,
  input  wire         replay_list,
  input  wire [2:0]   replay_kind,
  input  wire [127:0] replay_payload,
  input  wire [13:0]  replay_qid,
  input  wire         replay_void,
  output wire         issue_replay,
  output wire         issue_alloc,
  output wire         issue_install,

  input  wire         post_draining,
  input  wire         replay_draining,
  input  wire         drain_free,
  input  wire [2:0]   drain_free_index,

  input  wire         command_room,
  input  wire         reject_room,
  input  wire         reject_track_room,
  input  wire         record_room,
  input  wire         ack_room,
  input  wire         request_room,
  input  wire         slot_valid,
  input  wire [7:0]   slot,

  input  wire         s3_valid,
  input  wire [2:0]   s3_kind,
  input  wire [6:0]   s3_set,
  input  wire         s3_change,
  input  wire         s3_write,
  input  wire [1:0]   s3_way,
  input  wire         s4_context_write,
  input  wire [6:0]   s4_set,
  input  wire [1:0]   s4_way,
  input  wire [3:0]   fill_ways,
  input  wire [3:0]   replay_ways,
  input  wire         admin_done,

  output wire         issue,
  output wire [6:0]   issue_set,

  output reg          s2_valid,
  output reg  [2:0]   s2_kind,
  output reg  [13:0]  s2_qid,
  output reg  [127:0] s2_payload,
  output reg          s2_replay,
  output reg          s2_list,
  output reg  [2:0]   s2_entry,
  output reg          s2_found,
  output reg  [3:0]   s2_place,
  output reg  [7:0]   s2_slot,
  output reg  [1:0]   s2_way,
  output reg          s2_void,
  output reg          s2_change,
  output reg          s2_hold_command,
  output reg          s2_hold_reject,
  output reg          s2_hold_record,
  output reg          s2_hold_ack,
  output reg          s2_hold_request,
  output reg          s2_hold_entry,
  output reg          s2_hold_place,
  output reg  [2:0]   s2_drain_index,
  output reg          s2_ahead1,
  output reg          s2_ahead2,
  output reg  [3:0]   s2_fresh2,
  output reg  [3:0]   s2_fresh3,
  output reg  [3:0]   s2_fill_ways,
  output reg  [3:0]   s2_replay_ways,

  output wire         busy
);

  localparam [2:0] KIND_CAPSULE = 3'd0;
  localparam [2:0] KIND_POST    = 3'd1;
  localparam [2:0] KIND_CREATE  = 3'd2;
  localparam [2:0] KIND_DELETE  = 3'd3;
  localparam [2:0] KIND_BAD     = 3'd4;
  localparam [2:0] KIND_INSTALL = 3'd5;
  localparam [2:0] KIND_ALLOC   = 3'd6;

  reg          s2_conditional;
  reg          admin_busy;
  reg          prefer_capsule;

  wire         can_issue;
  wire [6:0]   s2_set;
  wire         behind_install;
  wire         behind_alloc;
  wire         behind_replay;
  wire         behind_admin;
  wire         behind_post;
  wire         behind_capsule;
  wire         change_install;
  wire         change_alloc;
  wire         change_replay;
  wire         change_admin;
  wire         change_post;
  wire         delete_in_flight;
  wire [13:0]  capsule_qid;
  wire [13:0]  admin_qid;
  wire [2:0]   admin_kind;
  wire         general_room_capsule;
  wire         general_room_admin;
  wire         reserved_room_admin;
  wire         reserved_room_post;
  wire         capsule_needs;
  wire         post_may_drain;
  wire         replay_may_drain;
  wire         replay_change;
  wire         replay_needs;
  wire         admin_change;
  wire         admin_needs;
  wire         admin_room;
  wire         post_needs;

  wire         ready_install;
  wire         ready_alloc;
  wire         ready_replay;
  wire         ready_admin;
  wire         ready_post;
  wire         ready_capsule;
  wire         pick_install;
  wire         pick_alloc;
  wire         pick_replay;
  wire         pick_admin;
  wire         pick_post;
  wire         pick_capsule;

  reg  [2:0]   next_kind;
  reg  [13:0]  next_qid;
  reg  [127:0] next_payload;
  reg          next_found;
  reg  [2:0]   next_entry_index;
  reg  [1:0]   next_way;
  reg          next_change;
  reg          next_conditional;
  reg          next_hold_command;
  reg          next_hold_reject;
  reg          next_hold_record;
  reg          next_hold_ack;
  reg          next_hold_request;
  reg          next_hold_entry;
  reg          next_hold_place;
  reg  [2:0]   next_drain_index;

  // set hazards
  // nothing follows a conditional invalidation of its set directly, and a tag
  // change waits while another one of its set is in S2 or S3
  assign s2_set = s2_qid[9:3];
  assign behind_install = s2_valid & s2_conditional & (s2_set == fill_qid[9:3]);
  assign behind_alloc = s2_valid & s2_conditional & (s2_set == alloc_qid[9:3]);
  assign behind_replay = s2_valid & s2_conditional & (s2_set == replay_qid[9:3]);
  assign behind_admin = s2_valid & s2_conditional & (s2_set == admin_qid[9:3]);
  assign behind_post = s2_valid & s2_conditional & (s2_set == post_qid[9:3]);
  assign behind_capsule = s2_valid & s2_conditional & (s2_set == capsule_qid[9:3]);
  assign change_install = (s2_valid & s2_change & (s2_set == fill_qid[9:3])) | (s3_valid & s3_change & (s3_set == fill_qid[9:3]));
  assign change_alloc = (s2_valid & s2_change & (s2_set == alloc_qid[9:3])) | (s3_valid & s3_change & (s3_set == alloc_qid[9:3]));
  assign change_replay = (s2_valid & s2_change & (s2_set == replay_qid[9:3])) | (s3_valid & s3_change & (s3_set == replay_qid[9:3]));
  assign change_admin = (s2_valid & s2_change & (s2_set == admin_qid[9:3])) | (s3_valid & s3_change & (s3_set == admin_qid[9:3]));
  assign change_post = (s2_valid & s2_change & (s2_set == post_qid[9:3])) | (s3_valid & s3_change & (s3_set == post_qid[9:3]));

  assign can_issue = init_done & ~tag_write_now;
  assign delete_in_flight = (s2_valid & (s2_kind == KIND_DELETE)) | (s3_valid & (s3_kind == KIND_DELETE));

  assign capsule_qid = capsule_data[29:16];
  assign admin_qid = admin_data[15:2];
  assign admin_kind = (admin_data[1:0] == 2'd1) ? KIND_CREATE : (admin_data[1:0] == 2'd2) ? KIND_DELETE : KIND_BAD;

  // two parked places and one entry stay free for posts and deletes
  assign general_room_capsule = (place_free > 5'd2) & (capsule_behind | (entry_free > 4'd1));
  assign general_room_admin = (place_free > 5'd2) & (admin_found | (entry_free > 4'd1));
  assign reserved_room_admin = (place_free > 5'd0) & (admin_found | (entry_free > 4'd0));
  assign reserved_room_post = (place_free > 5'd0) & (post_found | (entry_free > 4'd0));

  // outputs each kind may need
  assign capsule_needs = command_room & reject_room & reject_track_room & slot_valid;
  assign post_may_drain = post_draining | delete_in_flight;
  assign post_needs = record_room & (~post_may_drain | (ack_room & request_room));
  assign replay_may_drain = replay_draining | delete_in_flight;
  assign admin_needs = (admin_kind == KIND_DELETE) ? (ack_room & request_room & drain_free) : ack_room;
  assign admin_room = (admin_kind == KIND_BAD) | ((admin_kind == KIND_DELETE) ? reserved_room_admin : general_room_admin);
  assign admin_change = (admin_kind == KIND_DELETE);

  assign replay_change = (replay_kind == KIND_DELETE) | ((replay_kind == KIND_POST) & replay_may_drain);
  assign replay_needs = (replay_kind == KIND_CAPSULE) ? capsule_needs
                      : (replay_kind == KIND_POST) ? (record_room & (~replay_may_drain | (ack_room & request_room)))
                      : (replay_kind == KIND_DELETE) ? (ack_room & request_room & drain_free)
                      : ack_room;

  // ready by source
  assign ready_install = can_issue & install_valid & ~behind_install & ~change_install;
  assign ready_alloc = can_issue & alloc_valid & request_room & ~behind_alloc & ~change_alloc;
  assign ready_replay = can_issue & replay_valid & replay_needs & ~behind_replay & ~(replay_change & change_replay);
  assign ready_admin = can_issue & admin_valid & ~admin_busy & admin_needs & admin_room
                     & ~behind_admin & ~(admin_change & change_admin);
  assign ready_post = can_issue & post_valid & post_needs & reserved_room_post
                    & ~behind_post & ~(post_may_drain & change_post);
  assign ready_capsule = can_issue & capsule_valid & capsule_needs & general_room_capsule & ~behind_capsule;

  // fixed priority, then completions and capsules in turn
  assign pick_install = ready_install;
  assign pick_alloc = ready_alloc & ~ready_install;
  assign pick_replay = ready_replay & ~ready_install & ~ready_alloc;
  assign pick_admin = ready_admin & ~ready_install & ~ready_alloc & ~ready_replay;
  assign pick_post = ready_post & ~ready_install & ~ready_alloc & ~ready_replay & ~ready_admin
                   & (~ready_capsule | ~prefer_capsule);
  assign pick_capsule = ready_capsule & ~ready_install & ~ready_alloc & ~ready_replay & ~ready_admin
                      & (~ready_post | prefer_capsule);

  assign issue = pick_install | pick_alloc | pick_replay | pick_admin | pick_post | pick_capsule;
  assign issue_set = next_qid[9:3];

  assign capsule_pop = pick_capsule;
  assign post_ready = pick_post;
  assign fill_pop = pick_install;
  assign admin_pop = admin_done;
  assign issue_replay = pick_replay;
  assign issue_alloc = pick_alloc;
  assign issue_install = pick_install;

  // selected operation
  always @* begin
    next_kind = KIND_CAPSULE;
    next_qid = capsule_qid;
    next_payload = capsule_data;
    next_found = capsule_found;
    next_entry_index = capsule_found ? capsule_entry : next_entry;
    next_way = 2'd0;
    next_change = 1'b0;
    next_conditional = 1'b0;
    next_hold_command = 1'b1;
    next_hold_reject = 1'b1;
    next_hold_record = 1'b0;
    next_hold_ack = 1'b0;
    next_hold_request = 1'b0;
    next_hold_entry = ~capsule_found;
    next_hold_place = 1'b1;
    next_drain_index = drain_free_index;
    if (pick_install) begin
      next_kind = KIND_INSTALL;
      next_qid = fill_qid;
      next_payload = {16'd0, fill_record};
      next_found = 1'b1;
      next_entry_index = install_entry;
      next_way = install_way;
      next_change = 1'b1;
      next_hold_command = 1'b0;
      next_hold_reject = 1'b0;
      next_hold_entry = 1'b0;
      next_hold_place = 1'b0;
    end else if (pick_alloc) begin
      next_kind = KIND_ALLOC;
      next_qid = alloc_qid;
      next_payload = 128'd0;
      next_found = 1'b1;
      next_entry_index = alloc_entry;
      next_change = 1'b1;
      next_hold_command = 1'b0;
      next_hold_reject = 1'b0;
      next_hold_request = 1'b1;
      next_hold_entry = 1'b0;
      next_hold_place = 1'b0;
    end else if (pick_replay) begin
      next_kind = replay_kind;
      next_qid = replay_qid;
      next_payload = replay_payload;
      next_found = 1'b1;
      next_entry_index = replay_entry;
      next_change = replay_change;
      next_conditional = replay_change;
      next_hold_command = (replay_kind == KIND_CAPSULE);
      next_hold_reject = (replay_kind == KIND_CAPSULE);
      next_hold_record = (replay_kind == KIND_POST);
      next_hold_ack = (replay_kind == KIND_CREATE) | replay_change;
      next_hold_request = replay_change;
      next_hold_entry = 1'b0;
      next_hold_place = 1'b0;
    end else if (pick_admin) begin
      next_kind = admin_kind;
      next_qid = admin_qid;
      next_payload = {64'd0, admin_data};
      next_found = admin_found;
      next_entry_index = admin_found ? admin_entry : next_entry;
      next_change = admin_change;
      next_conditional = admin_change;
      next_hold_command = 1'b0;
      next_hold_reject = 1'b0;
      next_hold_ack = 1'b1;
      next_hold_request = admin_change;
      next_hold_entry = (admin_kind != KIND_BAD) & ~admin_found;
      next_hold_place = (admin_kind != KIND_BAD);
    end else if (pick_post) begin
      next_kind = KIND_POST;
      next_qid = post_qid;
      next_payload = {117'd0, post_backend, post_count, post_entry};
      next_found = post_found;
      next_entry_index = post_found ? post_entry_found : next_entry;
      next_change = post_may_drain;
      next_conditional = post_may_drain;
      next_hold_command = 1'b0;
      next_hold_reject = 1'b0;
      next_hold_record = 1'b1;
      next_hold_ack = post_may_drain;
      next_hold_request = post_may_drain;
      next_hold_entry = ~post_found;
    end
  end

  // S2 register
  // the set compares against the operations ahead are made here, so that S2
  // keeps only an AND in front of its forwarding and victim choice
  always @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_change <= 1'b0;
      s2_conditional <= 1'b0;
      s2_hold_command <= 1'b0;
      s2_hold_reject <= 1'b0;
      s2_hold_record <= 1'b0;
      s2_hold_ack <= 1'b0;
      s2_hold_request <= 1'b0;
      s2_hold_entry <= 1'b0;
      s2_hold_place <= 1'b0;
    end else begin
      s2_valid <= issue;
      s2_change <= issue & next_change;
      s2_conditional <= issue & next_conditional;
      s2_hold_command <= issue & next_hold_command;
      s2_hold_reject <= issue & next_hold_reject;
      s2_hold_record <= issue & next_hold_record;
      s2_hold_ack <= issue & next_hold_ack;
      s2_hold_request <= issue & next_hold_request;
      s2_hold_entry <= issue & next_hold_entry;
      s2_hold_place <= issue & next_hold_place;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      s2_kind <= next_kind;
      s2_qid <= next_qid;
      s2_payload <= next_payload;
      s2_replay <= pick_replay;
      s2_list <= pick_replay ? replay_list : (next_kind == KIND_POST);
      s2_entry <= next_entry_index;
      s2_found <= next_found;
      s2_place <= next_place;
      s2_slot <= slot;
      s2_way <= next_way;
      s2_void <= (pick_install & install_void) | (pick_replay & replay_void);
      s2_drain_index <= next_drain_index;
      s2_ahead1 <= s2_valid & (s2_qid[9:3] == next_qid[9:3]);
      s2_ahead2 <= (s3_set == next_qid[9:3]);
      s2_fresh2 <= {4{s3_valid & s3_write & (s3_set == next_qid[9:3])}} & (4'd1 << s3_way);
      s2_fresh3 <= {4{s4_context_write & (s4_set == next_qid[9:3])}} & (4'd1 << s4_way);
      s2_fill_ways <= pick_alloc ? fill_ways : 4'd0;
      s2_replay_ways <= pick_alloc ? replay_ways : 4'd0;
    end
  end

  // admin events run one at a time, so their acknowledgements keep their order
  always @(posedge clk) begin
    if (rst) begin
      admin_busy <= 1'b0;
      prefer_capsule <= 1'b0;
    end else begin
      if (pick_admin) begin
        admin_busy <= 1'b1;
      end else if (admin_done) begin
        admin_busy <= 1'b0;
      end
      if (pick_capsule) begin
        prefer_capsule <= 1'b0;
      end else if (pick_post) begin
        prefer_capsule <= 1'b1;
      end
    end
  end

  assign busy = s2_valid | admin_busy;

endmodule
