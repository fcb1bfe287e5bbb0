module qpc_slice_lookup (
  input  wire         clk,
  input  wire         rst,

  input  wire         s2_valid,
  input  wire [2:0]   s2_kind,
  input  wire [13:0]  s2_qid,
  input  wire [127:0] s2_payload,
  input  wire         s2_replay,
  input  wire         s2_list,
  input  wire [2:0]   s2_entry,
  input  wire         s2_found,
  input  wire [3:0]   s2_place,
  input  wire [7:0]   s2_slot,
  input  wire [1:0]   s2_way,
  input  wire         s2_void,
  input  wire         s2_change,
  input  wire         s2_hold_command,
  input  wire         s2_hold_reject,
  input  wire         s2_hold_record,
  input  wire         s2_hold_ack,
  input  wire         s2_hold_request,
  input  wire [2:0]   s2_drain_index,
  input  wire         s2_ahead1,
  input  wire         s2_ahead2,
  input  wire [3:0]   s2_fresh2,
  input  wire [3:0]   s2_fresh3,
  input  wire [3:0]   s2_fill_ways,
  input  wire [3:0]   s2_replay_ways,

  input  wire [63:0]  tag_data,
  // a context holds 83 bits of fields and zeros above them, so the upper
  // bits of every second macro are never read
  // verilator lint_off UNUSEDSIGNAL
  input  wire [511:0] context_data,
  // verilator lint_on UNUSEDSIGNAL

  input  wire [82:0]  s4_context,
  input  wire         s4_tag_write,
  input  wire [63:0]  s4_tag_word,
  input  wire [82:0]  s5_context,

  output wire         park_valid,
  output wire         park_new,
  output wire [2:0]   park_entry,
  output wire         park_list,
  output wire [3:0]   park_place,
  output wire [2:0]   park_kind,
  output wire [127:0] park_payload,
  output wire [13:0]  park_qid,
  output wire         retire_valid,
  output wire [2:0]   retire_entry,
  output wire         retire_list,
  output wire         retire_hit,
  output wire         alloc_done,
  output wire [2:0]   alloc_done_entry,
  output wire         alloc_done_found,
  output wire [1:0]   alloc_done_way,

  output reg          s3_valid,
  output reg  [2:0]   s3_kind,
  output reg  [13:0]  s3_qid,
  output reg  [127:0] s3_payload,
  output reg  [7:0]   s3_slot,
  output reg  [1:0]   s3_way,
  output reg  [82:0]  s3_context,
  output reg          s3_forward,
  output reg          s3_write,
  output reg          s3_change,
  output reg  [63:0]  s3_tag_word,
  output reg          s3_evict,
  output reg  [13:0]  s3_victim_qid,
  output reg          s3_parked,
  output reg          s3_hold_command,
  output reg          s3_hold_reject,
  output reg          s3_hold_record,
  output reg          s3_hold_ack,
  output reg          s3_hold_request,
  output reg  [2:0]   s3_drain_index,

  input  wire [2:0]   slice_id
);

  localparam [2:0] KIND_CAPSULE = 3'd0;
  localparam [2:0] KIND_POST    = 3'd1;
  localparam [2:0] KIND_CREATE  = 3'd2;
  localparam [2:0] KIND_DELETE  = 3'd3;
  localparam [2:0] KIND_INSTALL = 3'd5;
  localparam [2:0] KIND_ALLOC   = 3'd6;

  wire [6:0]   set;
  wire [3:0]   tag;
  wire         lookup;
  wire [63:0]  tag_word;
  reg  [3:0]   way_valid;
  reg  [3:0]   way_hit;
  reg  [3:0]   pinned;
  reg  [82:0]  way_context [0:3];
  wire         hit;
  wire         found;
  wire [1:0]   hit_way;
  wire         same_as_s3;
  wire         behind_miss;
  wire         park;
  wire         proceed;

  reg  [3:0]   candidates;
  reg  [3:0]   choice;
  reg  [3:0]   empty;
  reg  [3:0]   victim;
  wire         victim_found;
  wire [1:0]   victim_way;
  wire [1:0]   lru_way;
  wire         victim_valid;

  reg  [3:0]   select;
  reg  [82:0]  selected;
  wire [1:0]   target_way;
  reg  [63:0]  new_tag_word;
  wire         write_context;
  wire [3:0]   victim_tag;
  wire [13:0]  victim_qid;

  reg          s3_tag_forward;
  reg  [2:0]   s3_park_entry;
  reg  [2:0]   lru [0:127];
  wire [2:0]   lru_bits;
  wire         touch;
  wire [6:0]   touch_set;
  wire [1:0]   touch_way;
  reg          s3_touch;
  integer      w;
  integer      s;

  assign set = s2_qid[9:3];
  assign tag = s2_qid[13:10];
  assign lookup = (s2_kind == KIND_CAPSULE) | (s2_kind == KIND_POST) | (s2_kind == KIND_CREATE) | (s2_kind == KIND_DELETE);

  // tag word, newest first: the S3 install or alloc, then the S4 write
  assign tag_word = (s2_ahead1 & s3_valid & s3_tag_forward) ? s3_tag_word
                  : (s2_ahead2 & s4_tag_write) ? s4_tag_word
                  : tag_data;

  // tag compare and forwarded contexts
  always @* begin
    for (w = 0; w < 4; w = w + 1) begin
      way_valid[w] = tag_word[16*w+15];
      way_hit[w] = way_valid[w] & ~s2_void & (tag_word[16*w+3 -: 4] == tag);
      if (s2_fresh2[w]) begin
        way_context[w] = s4_context;
      end else if (s2_fresh3[w]) begin
        way_context[w] = s5_context;
      end else begin
        way_context[w] = {context_data[128*w+82 -: 19], context_data[128*w+63 -: 64]};
      end
      pinned[w] = (s2_ahead1 & s3_valid & s3_write & (s3_way == w[1:0])) | s2_fresh2[w] | s2_fresh3[w];
    end
  end

  assign hit = |way_hit;

  // a replay of an entry filled empty matches no way and goes on with the
  // all-zero INVALID context that the way select gives
  assign found = hit | s2_void;
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  // a lookup behind an older miss of its queue parks with it
  assign same_as_s3 = (s3_qid == s2_qid);
  assign behind_miss = s3_parked & same_as_s3;
  assign park = s2_valid & lookup & ~s2_replay & (s2_found | behind_miss | ~hit);
  assign proceed = s2_valid & ~park & ~(s2_replay & ~found) & ~((s2_kind == KIND_ALLOC) & ~victim_found);

  assign park_valid = park;
  assign park_new = ~s2_found & ~behind_miss;
  assign park_entry = s2_found ? s2_entry : behind_miss ? s3_park_entry : s2_entry;
  assign park_list = s2_list;
  assign park_place = s2_place;
  assign park_kind = s2_kind;
  assign park_payload = s2_payload;
  assign park_qid = s2_qid;

  assign retire_valid = s2_valid & s2_replay;
  assign retire_entry = s2_entry;
  assign retire_list = s2_list;
  assign retire_hit = found;

  // victim choice: ways not pinned by the pipeline and not waiting for a fill,
  // replaying entries' ways last, an empty way first, then the LRU way
  assign lru_bits = lru[set];
  assign lru_way = lru_bits[0] ? {1'b1, lru_bits[2]} : {1'b0, lru_bits[1]};

  always @* begin
    candidates = ~pinned & ~s2_fill_ways;
    choice = (|(candidates & ~s2_replay_ways)) ? (candidates & ~s2_replay_ways) : candidates;
    empty = choice & ~way_valid;
    victim = 4'd0;
    if (|empty) begin
      victim = empty & ~(empty - 4'd1);
    end else if (choice[lru_way]) begin
      victim[lru_way] = 1'b1;
    end else begin
      victim = choice & ~(choice - 4'd1);
    end
  end

  assign victim_found = |choice;
  assign victim_way = {victim[3] | victim[2], victim[3] | victim[1]};
  assign victim_valid = way_valid[victim_way];
  assign victim_tag = tag_word[16*victim_way+3 -: 4];
  assign victim_qid = {victim_tag, set, set[2:0] ^ set[5:3] ^ {victim_tag[1:0], set[6]} ^ {1'b0, victim_tag[3:2]} ^ slice_id};

  assign alloc_done = s2_valid & (s2_kind == KIND_ALLOC);
  assign alloc_done_entry = s2_entry;
  assign alloc_done_found = victim_found;
  assign alloc_done_way = victim_way;

  // way select and new tag word
  assign target_way = (s2_kind == KIND_INSTALL) ? s2_way : (s2_kind == KIND_ALLOC) ? victim_way : hit_way;
  assign write_context = ((s2_kind == KIND_INSTALL) & ~s2_void) | (lookup & hit);

  always @* begin
    select = (s2_kind == KIND_ALLOC) ? victim : way_hit;
    selected = 83'd0;
    for (w = 0; w < 4; w = w + 1) begin
      selected = selected | ({83{select[w]}} & way_context[w]);
    end
    if (s2_kind == KIND_INSTALL) begin
      selected = s2_payload[82:0];
    end
  end

  // Each way is written through a constant part-select, because the mutant step turns a
  // part-select at a variable start into one with a negative start, which the simulator misreads.
  always @* begin
    for (w = 0; w < 4; w = w + 1) begin
      new_tag_word[16*w +: 16] = tag_word[16*w +: 16];
      if (s2_kind == KIND_INSTALL) begin
        if (s2_way == w[1:0]) begin
          new_tag_word[16*w +: 16] = {~s2_void, 11'd0, tag};
        end
      end else if (target_way == w[1:0]) begin
        new_tag_word[16*w +: 16] = 16'd0;
      end
    end
  end

  // replacement state, written from the S3 register to keep it off the S2 path
  assign touch = proceed & write_context;
  assign touch_set = s3_qid[9:3];
  assign touch_way = s3_way;

  always @(posedge clk) begin
    if (rst) begin
      for (s = 0; s < 128; s = s + 1) begin
        lru[s] <= 3'd0;
      end
    end else if (s3_touch) begin
      lru[touch_set][0] <= ~touch_way[1];
      if (touch_way[1]) begin
        lru[touch_set][2] <= ~touch_way[0];
      end else begin
        lru[touch_set][1] <= ~touch_way[0];
      end
    end
  end

  // S3 register
  always @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_touch <= 1'b0;
      s3_parked <= 1'b0;
      s3_write <= 1'b0;
      s3_change <= 1'b0;
      s3_tag_forward <= 1'b0;
      s3_hold_command <= 1'b0;
      s3_hold_reject <= 1'b0;
      s3_hold_record <= 1'b0;
      s3_hold_ack <= 1'b0;
      s3_hold_request <= 1'b0;
    end else begin
      s3_valid <= proceed;
      s3_touch <= touch;
      s3_parked <= park;
      s3_write <= proceed & write_context;
      s3_change <= proceed & s2_change;
      s3_tag_forward <= proceed & ((s2_kind == KIND_INSTALL) | ((s2_kind == KIND_ALLOC) & victim_valid));
      s3_hold_command <= proceed & s2_hold_command;
      s3_hold_reject <= proceed & s2_hold_reject;
      s3_hold_record <= proceed & s2_hold_record;
      s3_hold_ack <= proceed & s2_hold_ack;
      s3_hold_request <= proceed & s2_hold_request;
    end
  end

  always @(posedge clk) begin
    if (s2_valid) begin
      s3_kind <= s2_kind;
      s3_qid <= s2_qid;
      s3_payload <= s2_payload;
      s3_slot <= s2_slot;
      s3_way <= target_way;
      s3_context <= selected;
      s3_forward <= s2_ahead1 & s3_valid & s3_write & (s3_way == target_way) & lookup & hit;
      s3_tag_word <= new_tag_word;
      s3_evict <= victim_valid;
      s3_victim_qid <= victim_qid;
      s3_park_entry <= park_entry;
      s3_drain_index <= s2_drain_index;
    end
  end

endmodule
