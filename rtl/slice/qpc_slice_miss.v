module qpc_slice_miss (
  input  wire         clk,
  input  wire         rst,

  input  wire [13:0]  capsule_qid,
  output wire         capsule_found,
  output wire [2:0]   capsule_entry,
  output wire         capsule_behind,
  input  wire [13:0]  post_qid,
  output wire         post_found,
  output wire [2:0]   post_entry,
  input  wire [13:0]  admin_qid,
  output wire         admin_found,
  output wire [2:0]   admin_entry,

  input  wire         arrive_valid,
  input  wire [15:0]  arrive_key,
  output wire         arrive_take,

  input  wire         fill_valid,
  input  wire [15:0]  fill_key,
  input  wire [1:0]   fill_state,
  output wire         install_valid,
  output wire [2:0]   install_entry,
  output wire [1:0]   install_way,
  output wire         install_void,

  input  wire         held_entry_valid,
  input  wire [2:0]   held_entry,
  input  wire         held_place_valid,
  input  wire [3:0]   held_place,
  output wire [3:0]   entry_free,
  output wire [4:0]   place_free,
  output reg  [2:0]   next_entry,
  output reg  [3:0]   next_place,

  output reg          alloc_valid,
  output reg  [2:0]   alloc_entry,
  output wire [13:0]  alloc_qid,

  output wire         replay_valid,
  output wire [2:0]   replay_entry,
  output wire         replay_list,
  output wire [2:0]   replay_kind,
  output wire [127:0] replay_payload,
  output wire [13:0]  replay_qid,
  output wire         replay_void,

  input  wire         issue_replay,
  input  wire         issue_alloc,
  input  wire         issue_install,
  input  wire         s2_parking,
  input  wire [2:0]   s2_target,

  input  wire         park_valid,
  input  wire         park_new,
  input  wire [2:0]   park_entry,
  input  wire         park_list,
  input  wire [3:0]   park_place,
  input  wire [2:0]   park_kind,
  input  wire [127:0] park_payload,
  input  wire [13:0]  park_qid,
  input  wire         retire_valid,
  input  wire [2:0]   retire_entry,
  input  wire         retire_list,
  input  wire         retire_hit,
  input  wire         alloc_done,
  input  wire [2:0]   alloc_done_entry,
  input  wire         alloc_done_found,
  input  wire [1:0]   alloc_done_way,

  output reg  [3:0]   fill_ways,
  output reg  [3:0]   replay_ways,

  output reg  [3:0]   used,
  output wire         busy
);

  localparam [1:0] STATE_ALLOC  = 2'd0;
  localparam [1:0] STATE_FILL   = 2'd1;
  localparam [1:0] STATE_REPLAY = 2'd2;

  localparam [2:0] KIND_CAPSULE = 3'd0;
  localparam [2:0] KIND_CREATE  = 3'd2;
  localparam [2:0] KIND_DELETE  = 3'd3;

  // entries
  reg  [7:0]   valid;
  reg  [1:0]   state [0:7];
  reg  [7:0]   alloc_busy;
  reg  [13:0]  qid [0:7];
  reg  [1:0]   way [0:7];
  reg  [7:0]   filled_empty;
  reg  [7:0]   fill_queued;

  // the one admin event in the table, if any
  reg          admin_parked;
  reg  [2:0]   admin_entry_parked;
  reg          admin_create;
  reg  [7:0]   create_parked;
  reg  [7:0]   holds_capsule;
  wire         admin_parking;
  wire         admin_leaving;

  // lists, two an entry: general operations, then posts
  reg  [3:0]   head [0:15];
  reg  [3:0]   second [0:15];
  reg  [3:0]   tail [0:15];
  reg  [4:0]   count [0:15];
  reg  [15:0]  list_busy;
  reg  [2:0]   head_kind [0:15];
  reg  [2:0]   second_kind [0:15];
  reg  [2:0]   next_kind [0:15];

  // parked places
  reg  [15:0]  place_used;
  reg  [2:0]   kind [0:15];
  reg  [111:0] payload [0:15];
  wire [111:0] replay_word;
  reg  [3:0]   next [0:15];

  // a parked capsule keeps its CID and body without the queue ID, which the
  // entry holds, and every other kind fits in the low 112 bits

  reg  [7:0]   capsule_match;
  reg  [7:0]   post_match;
  reg  [7:0]   admin_match;
  reg  [7:0]   install_match;
  reg  [7:0]   arrive_match;
  wire         install_found;
  reg  [15:0]  eligible;
  reg  [3:0]   round_robin;
  reg          pick_found;
  reg  [3:0]   pick;
  reg  [3:0]   candidate;
  reg          chosen_valid;
  reg  [3:0]   chosen;
  reg  [7:0]   retire_now;
  reg  [7:0]   waiting;
  reg  [3:0]   retiring;
  reg  [2:0]   alloc_wait;
  reg  [3:0]   free_entries;
  reg  [4:0]   free_places;
  wire [3:0]   park_index;
  wire [3:0]   retire_index;
  wire [3:0]   replay_index;
  wire [3:0]   replay_place;
  wire [3:0]   retire_second;
  integer      e;
  integer      k;

  // searches by queue ID
  always @* begin
    for (e = 0; e < 8; e = e + 1) begin
      capsule_match[e] = valid[e] & ~retire_now[e] & (qid[e] == capsule_qid);
      post_match[e] = valid[e] & ~retire_now[e] & (qid[e] == post_qid);
      admin_match[e] = valid[e] & ~retire_now[e] & (qid[e] == admin_qid);
      install_match[e] = valid[e] & (state[e] == STATE_FILL) & (qid[e] == fill_key[15:2]);
      arrive_match[e] = valid[e] & (state[e] == STATE_FILL) & ~fill_queued[e] & (qid[e] == arrive_key[15:2]);
    end
  end

  assign arrive_take = arrive_valid & (arrive_key[1:0] == 2'd1) & (|arrive_match);

  // one queued beat an entry, until its install
  always @(posedge clk) begin
    for (e = 0; e < 8; e = e + 1) begin
      if (rst || (issue_install && install_entry == e[2:0])) begin
        fill_queued[e] <= 1'b0;
      end else if (arrive_take && arrive_match[e]) begin
        fill_queued[e] <= 1'b1;
      end
    end
  end

  assign install_valid = fill_valid & (fill_key[1:0] == 2'd1) & install_found;

  qpc_slice_encode8 u_capsule_entry (
    .one_hot (capsule_match),
    .found   (capsule_found),
    .index   (capsule_entry)
  );

  qpc_slice_encode8 u_post_entry (
    .one_hot (post_match),
    .found   (post_found),
    .index   (post_entry)
  );

  qpc_slice_encode8 u_admin_entry (
    .one_hot (admin_match),
    .found   (admin_found),
    .index   (admin_entry)
  );

  qpc_slice_encode8 u_install_entry (
    .one_hot (install_match),
    .found   (install_found),
    .index   (install_entry)
  );

  assign install_way = way[install_entry];

  // an INVALID record is installed only for a parked create. otherwise the way
  // stays free, and the parked operations replay against an empty context
  assign install_void = (fill_state != 2'd1) & (fill_state != 2'd2) & ~create_parked[install_entry];

  // free entries and places less the ones held by the operation in S2, with
  // the counts in registers to keep them off the issue path
  assign entry_free = free_entries - {3'd0, held_entry_valid};
  assign place_free = free_places - {4'd0, held_place_valid};

  always @* begin
    next_entry = 3'd0;
    for (e = 7; e >= 0; e = e - 1) begin
      if (!valid[e] && !(held_entry_valid && held_entry == e[2:0])) begin
        next_entry = e[2:0];
      end
    end
  end

  always @* begin
    next_place = 4'd0;
    for (k = 15; k >= 0; k = k - 1) begin
      if (!place_used[k] && !(held_place_valid && held_place == k[3:0])) begin
        next_place = k[3:0];
      end
    end
  end

  always @* begin
    retiring = 4'd0;
    for (e = 0; e < 8; e = e + 1) begin
      retiring = retiring + {3'd0, retire_now[e]};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      free_entries <= 4'd8;
      free_places <= 5'd16;
    end else begin
      free_entries <= free_entries + retiring - {3'd0, park_valid & park_new};
      free_places <= free_places + {4'd0, retire_valid & retire_hit} - {4'd0, park_valid};
    end
  end

  // alloc candidate
  // an alloc that found every way pinned or waiting for a fill is tried again
  // only after eight cycles, so that it does not take every other issue slot
  always @(posedge clk) begin
    if (rst) begin
      alloc_wait <= 3'd0;
    end else if (alloc_done && !alloc_done_found) begin
      alloc_wait <= 3'd7;
    end else if (alloc_wait != 3'd0) begin
      alloc_wait <= alloc_wait - 3'd1;
    end
  end

  always @* begin
    alloc_valid = 1'b0;
    alloc_entry = 3'd0;
    for (e = 7; e >= 0; e = e - 1) begin
      if (valid[e] && state[e] == STATE_ALLOC && !alloc_busy[e] && !list_busy[2*e] && !list_busy[2*e+1] && alloc_wait == 3'd0) begin
        alloc_valid = 1'b1;
        alloc_entry = e[2:0];
      end
    end
  end

  assign alloc_qid = qid[alloc_entry];

  // replay candidate, round robin over the lists
  // a list may issue its second operation while the first is in S2, because a
  // first that misses makes the second miss too and both stay parked in order
  always @* begin
    for (k = 0; k < 16; k = k + 1) begin
      next_kind[k] = list_busy[k] ? second_kind[k] : head_kind[k];
      eligible[k] = valid[k/2] & (state[k/2] == STATE_REPLAY) & (count[k] > {4'd0, list_busy[k]});
    end
  end

  always @* begin
    pick_found = 1'b0;
    pick = 4'd0;
    for (k = 15; k >= 0; k = k - 1) begin
      candidate = round_robin + k[3:0];
      if (eligible[candidate]) begin
        pick_found = 1'b1;
        pick = candidate;
      end
    end
  end

  // the list is chosen a cycle ahead and checked again when it is offered, so
  // a list issued in the previous cycle offers its second operation
  assign replay_valid = chosen_valid & eligible[chosen];
  assign replay_index = chosen;
  assign replay_entry = chosen[3:1];
  assign replay_list = chosen[0];
  assign replay_place = list_busy[chosen] ? second[chosen] : head[chosen];
  assign replay_kind = next_kind[chosen];
  assign replay_word = payload[replay_place];
  assign replay_payload = (next_kind[chosen] == KIND_CAPSULE)
                        ? {replay_word[111:16], 2'b00, qid[chosen[3:1]], replay_word[15:0]}
                        : {16'd0, replay_word};
  assign replay_qid = qid[chosen[3:1]];

  // a create that parks on an entry that was filled empty makes its later
  // replays miss, so that the entry fetches the record again and installs it
  assign replay_void = filled_empty[chosen[3:1]] & ~create_parked[chosen[3:1]];

  always @(posedge clk) begin
    if (rst) begin
      round_robin <= 4'd0;
      chosen_valid <= 1'b0;
      chosen <= 4'd0;
    end else begin
      chosen_valid <= pick_found;
      chosen <= pick;
      if (issue_replay) begin
        round_robin <= chosen + 4'd1;
      end else begin
        round_robin <= round_robin + 4'd1;
      end
    end
  end

  // ways held by fills and by replaying entries, in the set of the alloc candidate
  always @* begin
    fill_ways = 4'd0;
    replay_ways = 4'd0;
    for (e = 0; e < 8; e = e + 1) begin
      if (valid[e] && qid[e][9:3] == alloc_qid[9:3]) begin
        if (state[e] == STATE_FILL) begin
          fill_ways[way[e]] = 1'b1;
        end
        if (state[e] == STATE_REPLAY && !filled_empty[e]) begin
          replay_ways[way[e]] = 1'b1;
        end
      end
    end
  end

  // an entry retires once both lists are empty and the operation in S2 is not
  // about to park on it, and the searches stop seeing it in that cycle
  always @* begin
    for (e = 0; e < 8; e = e + 1) begin
      retire_now[e] = valid[e] & (state[e] == STATE_REPLAY)
                    & (count[2*e] == 5'd0) & (count[2*e+1] == 5'd0)
                    & ~list_busy[2*e] & ~list_busy[2*e+1]
                    & ~(s2_parking & (s2_target == e[2:0]));
      waiting[e] = valid[e] & (state[e] != STATE_FILL);
    end
  end

  assign park_index = {park_entry, park_list};
  assign retire_index = {retire_entry, retire_list};
  assign retire_second = next[second[retire_index]];

  // entry state
  always @(posedge clk) begin
    if (rst) begin
      valid <= 8'd0;
      alloc_busy <= 8'd0;
      filled_empty <= 8'd0;
      for (e = 0; e < 8; e = e + 1) begin
        state[e] <= STATE_ALLOC;
      end
    end else begin
      for (e = 0; e < 8; e = e + 1) begin
        if (retire_now[e]) begin
          valid[e] <= 1'b0;
        end
      end
      if (park_valid && park_new) begin
        valid[park_entry] <= 1'b1;
        state[park_entry] <= STATE_ALLOC;
        alloc_busy[park_entry] <= 1'b0;
      end
      if (issue_alloc) begin
        alloc_busy[alloc_entry] <= 1'b1;
      end
      if (issue_install) begin
        state[install_entry] <= STATE_REPLAY;
        filled_empty[install_entry] <= install_void;
      end
      if (alloc_done) begin
        alloc_busy[alloc_done_entry] <= 1'b0;
        if (alloc_done_found) begin
          state[alloc_done_entry] <= STATE_FILL;
        end
      end
      // a replay that misses finds its queue invalidated by an older replay,
      // so the entry fetches the record again and its lists stay in order
      if (retire_valid && !retire_hit && state[retire_entry] == STATE_REPLAY) begin
        state[retire_entry] <= STATE_ALLOC;
      end
    end
  end

  always @(posedge clk) begin
    if (park_valid && park_new) begin
      qid[park_entry] <= park_qid;
    end
    if (alloc_done && alloc_done_found) begin
      way[alloc_done_entry] <= alloc_done_way;
    end
  end

  // admin events run one at a time, so at most one is parked
  assign admin_parking = park_valid & ((park_kind == KIND_CREATE) | (park_kind == KIND_DELETE));
  assign admin_leaving = retire_valid & retire_hit & ~retire_list
                       & ((head_kind[retire_index] == KIND_CREATE) | (head_kind[retire_index] == KIND_DELETE));

  always @(posedge clk) begin
    if (rst) begin
      admin_parked <= 1'b0;
      admin_entry_parked <= 3'd0;
      admin_create <= 1'b0;
    end else if (admin_parking) begin
      admin_parked <= 1'b1;
      admin_entry_parked <= park_entry;
      admin_create <= (park_kind == KIND_CREATE);
    end else if (admin_leaving) begin
      admin_parked <= 1'b0;
    end
  end

  always @* begin
    for (e = 0; e < 8; e = e + 1) begin
      create_parked[e] = admin_parked & admin_create & (admin_entry_parked == e[2:0]);
    end
  end

  // an entry with a capsule parked can wait for the command output. a capsule
  // that would be the first one on its entry therefore also needs a general
  // entry free, so that posts and deletes always find an entry that frees
  // without help
  always @* begin
    for (e = 0; e < 8; e = e + 1) begin
      if (admin_parked && admin_entry_parked == e[2:0]) begin
        holds_capsule[e] = (count[2*e] > 5'd1);
      end else begin
        holds_capsule[e] = (count[2*e] != 5'd0);
      end
    end
  end

  assign capsule_behind = |(capsule_match & holds_capsule);

  // lists
  always @(posedge clk) begin
    if (rst) begin
      list_busy <= 16'd0;
      place_used <= 16'd0;
      for (k = 0; k < 16; k = k + 1) begin
        count[k] <= 5'd0;
      end
    end else begin
      if (retire_valid) begin
        list_busy[retire_index] <= 1'b0;
      end
      if (issue_replay) begin
        list_busy[replay_index] <= 1'b1;
      end
      if (park_valid) begin
        count[park_index] <= count[park_index] + 5'd1;
        place_used[park_place] <= 1'b1;
      end
      if (retire_valid && retire_hit) begin
        count[retire_index] <= count[retire_index] - 5'd1;
        place_used[head[retire_index]] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (park_valid) begin
      kind[park_place] <= park_kind;
      payload[park_place] <= (park_kind == KIND_CAPSULE) ? {park_payload[127:32], park_payload[15:0]} : park_payload[111:0];
      tail[park_index] <= park_place;
      if (count[park_index] == 5'd0) begin
        head[park_index] <= park_place;
        head_kind[park_index] <= park_kind;
      end else begin
        next[tail[park_index]] <= park_place;
      end
      if (count[park_index] == 5'd1) begin
        second[park_index] <= park_place;
        second_kind[park_index] <= park_kind;
      end
    end
    if (retire_valid && retire_hit) begin
      head[retire_index] <= second[retire_index];
      head_kind[retire_index] <= second_kind[retire_index];
      second[retire_index] <= retire_second;
      second_kind[retire_index] <= kind[retire_second];
    end
  end

  always @* begin
    used = 4'd0;
    for (e = 0; e < 8; e = e + 1) begin
      used = used + {3'd0, valid[e]};
    end
  end

  assign busy = |waiting;

endmodule
