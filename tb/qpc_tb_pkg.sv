`timescale 1ns/1ps

package qpc_tb_pkg;

  localparam int QUEUES = 16384;
  localparam int SLICES = 8;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int SLOTS = 256;
  localparam int FILL_CREDITS = 8;
  localparam int HIT_LATENCY_MAX = 12;
  localparam int POST_LATENCY_MARGIN = 20;
  localparam int REJECT_ORDER_CYCLES = 8;
  localparam int UNBLOCKED_SETTLE = 64;

  localparam logic [14:0] STATUS_DRAINING = 15'h4101;
  localparam logic [14:0] STATUS_FULL = 15'h0102;

  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_DRAINING = 2'd2;

  localparam logic [7:0] ACK_DONE = 8'd0;
  localparam logic [7:0] ACK_EXISTS = 8'd1;
  localparam logic [7:0] ACK_NO_QUEUE = 8'd2;
  localparam logic [7:0] ACK_DRAINING = 8'd3;
  localparam logic [7:0] ACK_BAD_OP = 8'd4;

  // register map
  localparam logic [5:0] REG_CTRL = 6'h00;
  localparam logic [5:0] REG_MERGE_HOLD = 6'h01;
  localparam logic [5:0] REG_MERGE_FOLD_MAX = 6'h02;
  localparam logic [5:0] REG_STATUS = 6'h03;
  localparam logic [5:0] REG_CNT_CAPSULES = 6'h08;
  localparam logic [5:0] REG_CNT_HITS = 6'h09;
  localparam logic [5:0] REG_CNT_MISSES = 6'h0A;
  localparam logic [5:0] REG_CNT_COMPLETIONS = 6'h0B;
  localparam logic [5:0] REG_CNT_DROPPED = 6'h0C;
  localparam logic [5:0] REG_CNT_POSTS = 6'h0D;
  localparam logic [5:0] REG_CNT_REJECTS = 6'h0E;
  localparam logic [5:0] REG_CNT_EVICTIONS = 6'h0F;
  localparam logic [5:0] REG_CNT_INVALID = 6'h10;
  localparam logic [5:0] TOP_ID = 6'h00;
  localparam logic [5:0] TOP_SCRATCH = 6'h01;
  localparam logic [5:0] TOP_STATUS = 6'h02;
  localparam logic [5:0] TOP_REQ_CREDITS = 6'h03;
  localparam int TOP_TARGET = 8;
  localparam logic [31:0] BLOCK_ID = 32'h5150_4301;

  typedef struct packed {
    logic [12:0] zero;
    logic [15:0] epoch;
    logic [1:0]  state;
    logic        phase;
    logic [15:0] inflight;
    logic [15:0] depth;
    logic [15:0] cq_tail;
    logic [15:0] sq_tail;
    logic [15:0] sq_head;
  } record_t;

  // A capsule waiting for its command, or for its reject when the SQ may be full. One that meets
  // a delete of its queue before the delete is acknowledged may also come after the delete in
  // the slice, and is then rejected as draining or dropped.
  typedef struct packed {
    logic [15:0] cid;
    logic [95:0] body;
    logic        either;
    logic        undecided;
    logic [63:0] accepted;
  } capsule_t;

  typedef struct packed {
    logic [15:0] cid;
    logic [14:0] status;
    logic [31:0] dw0;
    logic [7:0]  hold;
    logic        resident;
    logic [63:0] accepted;
    logic [63:0] flushed;
  } entry_t;

  typedef struct packed {
    logic [63:0] data;
    logic        deferred;
  } ack_t;

  typedef struct packed {
    logic [11:0] tag;
    logic [13:0] qid;
    logic [14:0] status;
    logic [31:0] dw0;
    logic [63:0] due;
  } job_t;

  typedef struct packed {
    logic [13:0]  qid;
    logic [111:0] record;
    logic [63:0]  due;
  } fill_t;

  // a fabric request accepted and not yet performed on the store
  typedef struct packed {
    logic [1:0]   op;
    logic [13:0]  qid;
    logic [111:0] record;
    logic [63:0]  due;
  } request_t;

  typedef struct packed {
    logic [13:0] qid;
    logic [63:0] not_before;
  } script_t;

  typedef struct packed {
    logic [63:0] data;
    logic [63:0] not_before;
  } admin_script_t;

  longint cycle = 0;
  int errors = 0;
  int error_limit = 25;
  string test_name;

  // revision of the design under test: base, or eco, where every entry with nonzero status posts
  // alone and first flushes the pending entry of its queue
  string revision = "base";
  bit    errors_alone = 1'b0;

  // queue contexts as the outputs have shown them
  logic [1:0]  queue_state [QUEUES];
  logic [15:0] queue_depth [QUEUES];
  record_t     queue_base [QUEUES];
  int          queue_dispatched [QUEUES];
  int          queue_completed [QUEUES];
  int          queue_posted [QUEUES];
  int          queue_entries [QUEUES];
  int          queue_post_head [QUEUES];
  int          queue_expect_high [QUEUES];
  int          queue_expect_low [QUEUES];
  int          queue_rejected [QUEUES];
  bit          queue_open [QUEUES];
  bit          queue_hold [QUEUES];
  bit          queue_create_pending [QUEUES];
  bit          queue_delete_seen [QUEUES];
  logic [15:0] queue_next_cid [QUEUES];
  capsule_t    queue_pending [QUEUES][$];
  entry_t      queue_completions [QUEUES][$];
  entry_t      queue_rejects [QUEUES][$];
  capsule_t    queue_maybe_dropped [QUEUES][$];
  // capsules that may come before a create of their queue in the slice, and those taken while
  // the queue was INVALID since the block was last quiet
  capsule_t    queue_early [QUEUES][$];
  capsule_t    queue_invalid_recent [QUEUES][$];
  entry_t      queue_old_completions [QUEUES][$];
  entry_t      queue_old_rejects [QUEUES][$];

  // fabric view and backing store, with the number of core resets when each record was written
  bit          fab_cached [QUEUES];
  bit          fab_maybe [QUEUES];
  int          fab_pending [QUEUES];
  int          fab_requested [QUEUES];
  record_t     store [QUEUES];
  longint      store_resets [QUEUES];
  longint      core_resets = 0;
  int          set_cached [SLICES][SETS];

  // reset epoch of each slice, as its records show it
  bit          epoch_known [SLICES];
  logic [15:0] epoch_value [SLICES];
  bit          epoch_next_known [SLICES];
  logic [15:0] epoch_next [SLICES];

  // ordering slots and generations
  bit          slot_busy [SLICES][SLOTS];
  logic        slot_gen [SLICES][SLOTS];
  logic [13:0] slot_qid [SLICES][SLOTS];
  logic [15:0] slot_cid [SLICES][SLOTS];
  bit          gen_known [SLICES];
  logic        gen_value [SLICES];
  bit          gen_before_known [SLICES];
  logic        gen_before [SLICES];

  ack_t        ack_expect [SLICES][$];

  // every admin event accepted, by tag, and the cycle of its acknowledgement
  logic [63:0] event_by_tag [int];
  longint      event_acked [int];
  longint      event_cut [int];

  // slice registers and counters
  logic [31:0] reg_ctrl [SLICES];
  logic [31:0] reg_hold [SLICES];
  logic [31:0] reg_fold [SLICES];
  longint      cnt_capsules [SLICES];
  longint      cnt_misses [SLICES];
  longint      cnt_completions [SLICES];
  longint      cnt_dropped [SLICES];
  longint      cnt_rejects [SLICES];
  longint      cnt_evictions [SLICES];
  longint      cnt_invalid [SLICES];
  longint      cnt_entries [SLICES];

  // totals and events for the tests
  longint      total_capsules = 0;
  longint      total_commands = 0;
  longint      total_entries = 0;
  longint      total_fills = 0;
  longint      total_evictions = 0;
  longint      total_acks = 0;
  longint      last_latency = 0;
  int          last_evicted = -1;
  longint      last_evicted_cycle = 0;
  int          last_filled = -1;
  longint      last_filled_cycle = 0;
  longint      last_entry_latency = 0;
  int          last_entry_qid = -1;
  longint      last_entry_seen_cycle = 0;
  longint      last_ack_cycle = 0;
  longint      entries_after_delete = 0;
  longint      reject_lead_worst = -1000;
  longint      queue_deleted_cycle [QUEUES];

  // merge hold bound at the ports
  longint      last_block_cycle = 0;
  longint      queue_evicted_cycle [QUEUES];
  longint      bound_checked = 0;
  int          bound_worst = -1000;
  longint      bound_seen = 0;
  int          bound_worst_seen = -1000;
  longint      activity_cycle = -1;
  int          activity_qid = -1;
  longint      activity_run_start = -1;
  longint      entry_cycle = -1;
  int          entry_qid = -1;
  longint      entry_before_burst = -1;

  // slice rules, judged by the slice monitors where they are bound
  localparam int GATE_TAIL = 48;
  bit          slice_rules_on = 1'b0;
  longint      gate_edges [SLICES];
  longint      gate_work [SLICES];
  longint      gate_open_due [SLICES][$];
  bit          gate_quiet = 1'b0;
  int          gate_fresh [3] = '{1000, 1000, 1000};
  longint      gate_quiet_edges = 0;
  longint      gate_tail_worst = -1;
  longint      gate_opened = 0;
  int          slice_monitors [SLICES];
  longint      slice_resets = 0;

  // transport knobs
  int          cap_rate = 0;
  int          cap_cold_permille = 0;
  int          cap_pool [$];
  int          cap_cold_pool [$];
  script_t     cap_script [$];
  bit          cap_noise = 1'b0;
  int          cqe_ready_percent = 0;
  bit          cqe_block = 1'b0;

  // backend knobs
  int          cmd_ready_percent = 0;
  bit          cmd_block = 1'b0;
  int          be_latency_min = 0;
  int          be_latency_max = 0;
  int          be_error_percent = 0;
  bit          be_hold_all = 1'b0;
  bit          be_cmd_after_cpl = 1'b0;
  job_t        be_jobs [$];
  job_t        be_held [$];
  logic [127:0] be_script [$];

  // fabric knobs
  int          fab_places = 0;
  int          fab_window = 0;
  int          fab_latency_min = 0;
  int          fab_latency_max = 0;
  int          fab_extra_credits = 0;
  bit          fab_fill_hold [QUEUES];
  bit          fab_credit_hold = 1'b0;
  logic [127:0] fab_script [$];
  bit          fab_fills_first = 1'b0;
  int          fab_outstanding = 0;
  bit          fab_reorder = 1'b0;
  bit          fab_stale = 1'b0;
  int          fab_request_min = 0;
  int          fab_request_max = 0;
  longint      fab_ordered_waits = 0;
  longint      fab_stale_reads = 0;

  // admin knobs
  admin_script_t adm_script [$];
  int          ack_ready_percent = 0;
  bit          ack_block = 1'b0;
  bit   [15:0] adm_next_tag = 16'd1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic logic [2:0] slice_of(logic [13:0] qid);
    return qid[2:0] ^ qid[5:3] ^ qid[8:6] ^ qid[11:9] ^ {1'b0, qid[13:12]};
  endfunction

  function automatic logic [6:0] set_of(logic [13:0] qid);
    return qid[9:3];
  endfunction

  function automatic logic [13:0] qid_of(int slice, int set, int tag);
    logic [13:0] qid;
    qid = {tag[3:0], set[6:0], 3'b000};
    qid[2:0] = slice[2:0] ^ qid[5:3] ^ qid[8:6] ^ qid[11:9] ^ {1'b0, qid[13:12]};
    return qid;
  endfunction

  // last cycle with an item of the slice at the ports, a register access or a core reset
  function automatic void slice_work(int slice);
    gate_work[slice] = cycle;
  endfunction

  function automatic void all_slices_work();
    for (int slice = 0; slice < SLICES; slice++) gate_work[slice] = cycle;
  endfunction

  // An item taken at a distributed port reaches its slice's edge register at the third edge
  // after the handshake. The top holds an item back only for a slice without a free place, so
  // the edge is checked only until the port has sent as many items as a slice has places since
  // the block was last idle.
  function automatic void gate_item(int slice, int port, int places);
    slice_work(slice);
    if (slice_rules_on && gate_fresh[port] < places) gate_open_due[slice].push_back(cycle + 3);
    gate_fresh[port]++;
  endfunction

  // a fill beat is never held
  function automatic void gate_fill(int slice);
    slice_work(slice);
    if (slice_rules_on) gate_open_due[slice].push_back(cycle + 4);
  endfunction

  function automatic void gate_window(bit quiet);
    if (gate_quiet && !quiet) gate_fresh = '{0, 0, 0};
    gate_quiet = quiet;
  endfunction

  // at each falling core_clk edge, with whether the slice's gate passed the rising one
  function automatic void gate_check(int slice, bit fired);
    longint tail;
    if (fired) begin
      gate_edges[slice]++;
      tail = cycle - gate_work[slice];
      if (gate_quiet) begin
        gate_quiet_edges++;
        if (tail > gate_tail_worst) gate_tail_worst = tail;
        if (tail > GATE_TAIL)
          fail($sformatf("slice %0d clock ran %0d cycles after its last work with the block idle", slice, tail));
      end
    end
    for (int index = gate_open_due[slice].size() - 1; index >= 0; index--) begin
      if (gate_open_due[slice][index] <= cycle) begin
        if (gate_open_due[slice][index] < cycle || !fired)
          fail($sformatf("slice %0d clock gate closed at the edge that takes its item into the slice", slice));
        gate_opened++;
        gate_open_due[slice].delete(index);
      end
    end
  endfunction

  function automatic void slice_rules_check();
    if (slice_rules_on)
      for (int slice = 0; slice < SLICES; slice++)
        if (slice_monitors[slice] != 1) fail($sformatf("slice %0d has %0d monitors, expected one", slice, slice_monitors[slice]));
  endfunction

  function automatic int modulus(int qid);
    return int'(queue_depth[qid]) + 1;
  endfunction

  function automatic logic [15:0] head_at(int qid, int count);
    return 16'((int'(queue_base[qid].sq_head) + count) % modulus(qid));
  endfunction

  function automatic logic [15:0] tail_at(int qid, int count);
    return 16'((int'(queue_base[qid].sq_tail) + count) % modulus(qid));
  endfunction

  function automatic logic [15:0] cq_at(int qid, int count);
    return 16'((int'(queue_base[qid].cq_tail) + count) % modulus(qid));
  endfunction

  // phase of the CQ position that lies count entries past the base
  function automatic logic phase_at(int qid, int count);
    int wraps;
    wraps = (int'(queue_base[qid].cq_tail) + count) / modulus(qid);
    return queue_base[qid].phase ^ wraps[0];
  endfunction

  function automatic int fold_limit(int slice);
    int limit;
    if (reg_ctrl[slice][0] == 1'b0) return 1;
    limit = int'(reg_fold[slice][2:0]);
    if (limit == 0) limit = 1;
    if (limit > 4) limit = 4;
    return limit;
  endfunction

  function automatic int inflight_high(int qid);
    return int'(queue_base[qid].inflight) + queue_expect_high[qid] - queue_posted[qid];
  endfunction

  function automatic int inflight_low(int qid);
    return int'(queue_base[qid].inflight) + queue_expect_low[qid] - queue_completed[qid];
  endfunction

  function automatic bit queue_idle(int qid);
    return queue_pending[qid].size() == 0 && queue_completions[qid].size() == 0 && queue_rejects[qid].size() == 0
           && queue_old_completions[qid].size() == 0 && queue_old_rejects[qid].size() == 0;
  endfunction

  function automatic void clear_counts(int qid);
    queue_dispatched[qid] = 0;
    queue_completed[qid] = 0;
    queue_posted[qid] = 0;
    queue_entries[qid] = 0;
    queue_post_head[qid] = 0;
    queue_expect_high[qid] = 0;
    queue_expect_low[qid] = 0;
    queue_rejected[qid] = 0;
  endfunction

  // entries of the deleted queue may still arrive until the create is acknowledged
  function automatic void queue_fresh(int qid, logic [15:0] depth);
    if (queue_pending[qid].size() > 0)
      $display("bench: queue %0d created again with %0d capsules without a command", qid, queue_pending[qid].size());
    for (int index = 0; index < queue_completions[qid].size(); index++) queue_old_completions[qid].push_back(queue_completions[qid][index]);
    for (int index = 0; index < queue_rejects[qid].size(); index++) queue_old_rejects[qid].push_back(queue_rejects[qid][index]);
    queue_completions[qid].delete();
    queue_rejects[qid].delete();
    queue_state[qid] = STATE_ACTIVE;
    queue_depth[qid] = (depth == 16'd0) ? 16'd1 : depth;
    queue_base[qid] = '0;
    queue_base[qid].phase = 1'b1;
    queue_base[qid].state = STATE_ACTIVE;
    queue_base[qid].depth = queue_depth[qid];
    clear_counts(qid);
    queue_maybe_dropped[qid].delete();
  endfunction

  function automatic void slice_registers_reset(int slice);
    reg_ctrl[slice] = 32'h1;
    reg_hold[slice] = 32'd16;
    reg_fold[slice] = 32'd4;
    cnt_capsules[slice] = 0;
    cnt_misses[slice] = 0;
    cnt_completions[slice] = 0;
    cnt_dropped[slice] = 0;
    cnt_rejects[slice] = 0;
    cnt_evictions[slice] = 0;
    cnt_invalid[slice] = 0;
    cnt_entries[slice] = 0;
  endfunction

  // A record written before the last core reset counts commands that the reset lost, so the
  // slice takes it with none in flight and the SQ head at the tail, and a drain that the reset cut
  // leaves the queue INVALID. The epoch that tells it wraps after 65,536 resets.
  function automatic record_t store_view(int qid);
    record_t record;
    record = store[qid];
    record.zero = '0;
    record.epoch = '0;
    if ((core_resets - store_resets[qid]) % 65536 != 0 && (record.state == STATE_ACTIVE || record.state == STATE_DRAINING)) begin
      record.inflight = '0;
      record.sq_head = record.sq_tail;
      if (record.state == STATE_DRAINING) record.state = STATE_INVALID;
    end
    return record;
  endfunction

  function automatic void store_write(logic [13:0] qid, logic [111:0] record);
    store[qid] = record;
    store_resets[qid] = core_resets;
  endfunction

  // a core reset loses every cached context, so each queue restarts from its stored record
  function automatic void core_reset_model(int resets = 1);
    core_resets += resets;
    gate_fresh = '{1000, 1000, 1000};
    foreach (event_by_tag[tag])
      if (!event_acked.exists(tag) && !event_cut.exists(tag)) event_cut[tag] = cycle;
    for (int qid = 0; qid < QUEUES; qid++) begin
      queue_pending[qid].delete();
      queue_completions[qid].delete();
      queue_rejects[qid].delete();
      queue_maybe_dropped[qid].delete();
      queue_early[qid].delete();
      queue_invalid_recent[qid].delete();
      queue_old_completions[qid].delete();
      queue_old_rejects[qid].delete();
      queue_base[qid] = store_view(qid);
      queue_state[qid] = (queue_base[qid].state == STATE_ACTIVE || queue_base[qid].state == STATE_DRAINING) ? queue_base[qid].state : STATE_INVALID;
      queue_depth[qid] = (queue_base[qid].depth == 16'd0) ? 16'd1 : queue_base[qid].depth;
      clear_counts(qid);
      queue_open[qid] = (queue_state[qid] == STATE_ACTIVE);
      queue_hold[qid] = 1'b0;
      queue_create_pending[qid] = 1'b0;
      fab_cached[qid] = 1'b0;
      fab_maybe[qid] = 1'b0;
      fab_pending[qid] = 0;
      fab_fill_hold[qid] = 1'b0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int slot = 0; slot < SLOTS; slot++) slot_busy[slice][slot] = 1'b0;
      for (int set = 0; set < SETS; set++) set_cached[slice][set] = 0;
      if (gen_known[slice]) begin
        gen_before_known[slice] = 1'b1;
        gen_before[slice] = gen_value[slice] ^ resets[0] ^ 1'b1;
      end else if (gen_before_known[slice]) begin
        gen_before[slice] = gen_before[slice] ^ resets[0];
      end
      gen_known[slice] = 1'b0;
      if (epoch_known[slice]) begin
        epoch_next_known[slice] = 1'b1;
        epoch_next[slice] = epoch_value[slice] + 16'(resets);
      end else begin
        epoch_next[slice] = epoch_next[slice] + 16'(resets);
      end
      epoch_known[slice] = 1'b0;
      ack_expect[slice].delete();
      gate_open_due[slice].delete();
      slice_registers_reset(slice);
    end
  endfunction

  function automatic void model_init();
    void'($value$plusargs("revision=%s", revision));
    if (revision != "base" && revision != "eco") fail($sformatf("unknown revision %s", revision));
    errors_alone = (revision == "eco");
    for (int qid = 0; qid < QUEUES; qid++) begin
      store[qid] = '0;
      queue_next_cid[qid] = 16'(qid * 7);
      queue_evicted_cycle[qid] = 0;
      queue_deleted_cycle[qid] = 0;
      fab_requested[qid] = 0;
    end
    for (int slice = 0; slice < SLICES; slice++) gen_before_known[slice] = 1'b0;
    core_reset_model();
  endfunction

  // capsules

  function automatic void capsule_accepted(logic [127:0] data);
    logic [13:0] qid;
    int slice;
    capsule_t capsule;
    entry_t reject;
    qid = data[29:16];
    slice = slice_of(qid);
    activity(-1);
    gate_item(slice, 0, 4);
    cnt_capsules[slice]++;
    total_capsules++;
    capsule.cid = data[15:0];
    capsule.body = data[127:32];
    capsule.either = 1'b0;
    capsule.undecided = 1'b0;
    capsule.accepted = 64'(cycle);
    reject.cid = data[15:0];
    reject.dw0 = '0;
    reject.hold = '0;
    reject.resident = 1'b0;
    reject.accepted = 64'(cycle);
    case (queue_state[qid])
      STATE_ACTIVE: begin
        if (queue_create_pending[qid]) begin
          // the create may not have reached the slice yet
          capsule.either = inflight_high(qid) >= int'(queue_depth[qid]);
          queue_early[qid].push_back(capsule);
          queue_expect_high[qid]++;
        end else if (inflight_high(qid) < int'(queue_depth[qid])) begin
          queue_pending[qid].push_back(capsule);
          queue_expect_high[qid]++;
          queue_expect_low[qid]++;
        end else if (queue_hold[qid] && inflight_low(qid) >= int'(queue_depth[qid])) begin
          reject.status = STATUS_FULL;
          queue_rejects[qid].push_back(reject);
        end else begin
          capsule.either = 1'b1;
          queue_pending[qid].push_back(capsule);
          queue_expect_high[qid]++;
        end
      end
      STATE_DRAINING: begin
        if (!queue_delete_seen[qid]) begin
          // the delete may not have reached the slice yet
          capsule.undecided = 1'b1;
          capsule.either = inflight_high(qid) >= int'(queue_depth[qid]);
          queue_pending[qid].push_back(capsule);
          queue_expect_high[qid]++;
        end else if (queue_hold[qid]) begin
          reject.status = STATUS_DRAINING;
          queue_rejects[qid].push_back(reject);
        end else begin
          queue_maybe_dropped[qid].push_back(capsule);
        end
      end
      default: begin
        cnt_invalid[slice]++;
        queue_invalid_recent[qid].push_back(capsule);
      end
    endcase
  endfunction

  // A capsule that may have come before the create of its queue was dropped as INVALID, or as
  // full when the queue could be full, once a later capsule of the queue has a command or the
  // block has gone quiet.
  function automatic void early_dropped(int qid, capsule_t capsule);
    queue_expect_high[qid]--;
    if (capsule.either) queue_maybe_dropped[qid].push_back(capsule);
    else cnt_invalid[slice_of(14'(qid))]++;
  endfunction

  function automatic void early_settled();
    for (int qid = 0; qid < QUEUES; qid++) begin
      while (queue_early[qid].size() > 0) early_dropped(qid, queue_early[qid].pop_front());
      queue_invalid_recent[qid].delete();
    end
  endfunction

  function automatic void command_seen(logic [127:0] data, longint first_cycle);
    logic [13:0] qid;
    logic [2:0] slice;
    logic [7:0] slot;
    logic gen;
    bit found;
    capsule_t capsule;
    entry_t reject;
    slot = data[7:0];
    slice = data[10:8];
    gen = data[11];
    qid = data[29:16];
    activity(-1);
    slice_work(slice);
    total_commands++;
    if (data[15:12] != 4'd0 || data[31:30] != 2'd0)
      fail($sformatf("command for queue %0d has nonzero reserved bits %h", qid, data[31:0]));
    if (slice != slice_of(qid))
      fail($sformatf("command for queue %0d names slice %0d, expected %0d", qid, slice, slice_of(qid)));
    if (gen_known[slice] && gen != gen_value[slice])
      fail($sformatf("slice %0d changed its generation to %0d without a reset", slice, gen));
    if (!gen_known[slice]) begin
      if (gen_before_known[slice] && gen == gen_before[slice])
        fail($sformatf("slice %0d kept generation %0d across a core reset", slice, gen));
      gen_known[slice] = 1'b1;
      gen_value[slice] = gen;
    end
    if (slot_busy[slice][slot])
      fail($sformatf("slice %0d slot %0d given to queue %0d while still in flight for queue %0d", slice, slot, qid, slot_qid[slice][slot]));

    found = 1'b0;
    if (queue_early[qid].size() > 0) begin
      int position;
      position = -1;
      for (int index = 0; index < queue_early[qid].size(); index++)
        if (position < 0 && queue_early[qid][index].body == data[127:32]) position = index;
      // capsules ahead of the one dispatched came before the create
      while (queue_early[qid].size() > 0 && position != 0) begin
        early_dropped(qid, queue_early[qid].pop_front());
        if (position > 0) position--;
      end
      if (position == 0) begin
        capsule = queue_early[qid].pop_front();
        queue_expect_low[qid]++;
        found = 1'b1;
      end
    end
    while (queue_pending[qid].size() > 0 && !found) begin
      capsule = queue_pending[qid][0];
      if (capsule.body == data[127:32]) begin
        found = 1'b1;
        void'(queue_pending[qid].pop_front());
        if (capsule.either || capsule.undecided) queue_expect_low[qid]++;
      end else if (capsule.either) begin
        // a later capsule went out, so this one was rejected as full
        void'(queue_pending[qid].pop_front());
        queue_expect_high[qid]--;
        reject.cid = capsule.cid;
        reject.status = STATUS_FULL;
        reject.dw0 = '0;
        reject.hold = '0;
        reject.resident = 1'b0;
        reject.accepted = capsule.accepted;
        queue_rejects[qid].push_back(reject);
      end else begin
        break;
      end
    end
    if (!found) begin
      int position;
      position = -1;
      for (int index = 0; index < queue_pending[qid].size(); index++)
        if (position < 0 && queue_pending[qid][index].body == data[127:32]) position = index;
      if (position >= 0) begin
        fail($sformatf("queue %0d command for cid %h left ahead of cid %h", qid, queue_pending[qid][position].cid, queue_pending[qid][0].cid));
        capsule = queue_pending[qid][position];
        queue_pending[qid].delete(position);
        if (capsule.either || capsule.undecided) queue_expect_low[qid]++;
      end else begin
        fail($sformatf("command for queue %0d with body %h matches no capsule", qid, data[127:32]));
        return;
      end
    end
    last_latency = first_cycle - longint'(capsule.accepted);
    if (int'(queue_base[qid].inflight) + queue_dispatched[qid] - queue_completed[qid] >= int'(queue_depth[qid]))
      fail($sformatf("queue %0d dispatched with %0d commands in flight at depth %0d", qid, int'(queue_base[qid].inflight) + queue_dispatched[qid] - queue_completed[qid], queue_depth[qid]));
    queue_dispatched[qid]++;
    slot_busy[slice][slot] = 1'b1;
    slot_gen[slice][slot] = gen;
    slot_qid[slice][slot] = qid;
    slot_cid[slice][slot] = capsule.cid;
  endfunction

  function automatic void completion_accepted(logic [127:0] data);
    logic [7:0] slot;
    logic [2:0] slice;
    logic gen;
    logic [13:0] qid;
    entry_t entry;
    slot = data[7:0];
    slice = data[10:8];
    gen = data[11];
    gate_item(slice, 1, 4);
    if (slot_busy[slice][slot] && slot_gen[slice][slot] == gen) begin
      qid = slot_qid[slice][slot];
      activity(qid);
      slot_busy[slice][slot] = 1'b0;
      entry.cid = slot_cid[slice][slot];
      entry.status = data[30:16];
      entry.dw0 = data[63:32];
      entry.hold = reg_hold[slice][7:0];
      entry.resident = fab_cached[qid] && fab_pending[qid] == 0;
      entry.accepted = 64'(cycle);
      entry.flushed = '0;
      if (errors_alone && entry.status != 15'd0) begin
        entry.flushed = 64'(cycle);
        foreach (queue_completions[qid][index])
          if (queue_completions[qid][index].flushed == '0) queue_completions[qid][index].flushed = 64'(cycle);
      end
      queue_completions[qid].push_back(entry);
      queue_completed[qid]++;
      cnt_completions[slice]++;
    end else begin
      activity(-1);
      cnt_dropped[slice]++;
    end
  endfunction

  function automatic void entry_seen(logic [127:0] data);
    logic [31:0] dw0;
    logic [15:0] sqhd;
    logic [13:0] qid;
    logic [15:0] cid;
    logic phase;
    logic [14:0] status;
    entry_t entry;
    bit matched;
    bit from_backend;
    int slice;
    int limit;
    int low;
    int high;
    int chosen;
    longint lead;
    dw0 = data[31:0];
    sqhd = data[79:64];
    qid = data[93:80];
    cid = data[111:96];
    phase = data[112];
    status = data[127:113];
    slice = slice_of(qid);
    slice_work(slice);
    total_entries++;
    if (!(int'(qid) == entry_qid && cycle - entry_cycle <= 1)) entry_before_burst = entry_cycle;
    entry_cycle = cycle;
    entry_qid = qid;
    if (data[63:32] != 32'd0 || data[95:94] != 2'd0)
      fail($sformatf("entry for queue %0d has nonzero reserved bits %h", qid, data));

    // a delete's acknowledgement follows every entry of its queue
    if ((queue_state[qid] == STATE_INVALID || queue_create_pending[qid]) && queue_deleted_cycle[qid] > 0 && queue_deleted_cycle[qid] < cycle) begin
      entries_after_delete++;
      fail($sformatf("entry cid %h of queue %0d reached tr_cqe %0d cycles after the acknowledgement of its delete", cid, qid, cycle - queue_deleted_cycle[qid]));
    end

    // entries of the queue before it was deleted and created again
    matched = 1'b0;
    if (queue_old_completions[qid].size() > 0 && queue_old_completions[qid][0].cid == cid
        && queue_old_completions[qid][0].status == status && queue_old_completions[qid][0].dw0 == dw0) begin
      void'(queue_old_completions[qid].pop_front());
      matched = 1'b1;
    end else if (queue_old_rejects[qid].size() > 0 && queue_old_rejects[qid][0].cid == cid
                 && queue_old_rejects[qid][0].status == status && dw0 == 32'd0) begin
      void'(queue_old_rejects[qid].pop_front());
      cnt_rejects[slice]++;
      matched = 1'b1;
    end
    if (matched) begin
      if (!queue_create_pending[qid])
        fail($sformatf("entry cid %h of queue %0d from before its delete reached tr_cqe after the queue was created again", cid, qid));
      cnt_entries[slice]++;
      return;
    end

    from_backend = 1'b0;
    if (queue_rejects[qid].size() > 0 && queue_rejects[qid][0].cid == cid && queue_rejects[qid][0].status == status && dw0 == 32'd0) begin
      entry = queue_rejects[qid].pop_front();
      matched = 1'b1;
    end
    if (!matched && status == STATUS_DRAINING && dw0 == 32'd0) begin
      int position;
      position = -1;
      for (int index = 0; index < queue_pending[qid].size(); index++)
        if (position < 0 && queue_pending[qid][index].undecided && queue_pending[qid][index].cid == cid) position = index;
      if (position >= 0) begin
        // the delete took effect ahead of this capsule, so the capsules before it came first
        // and those behind it come after the delete as well
        for (int index = 0; index < position; index++)
          if (queue_pending[qid][index].undecided) begin
            queue_pending[qid][index].undecided = 1'b0;
            if (!queue_pending[qid][index].either) queue_expect_low[qid]++;
          end
        entry.cid = cid;
        entry.accepted = queue_pending[qid][position].accepted;
        while (queue_pending[qid].size() > position) begin
          capsule_t later;
          later = queue_pending[qid].pop_back();
          queue_expect_high[qid]--;
          if (later.cid != cid) queue_maybe_dropped[qid].push_front(later);
        end
        queue_delete_seen[qid] = 1'b1;
        matched = 1'b1;
      end
    end
    if (!matched && (status == STATUS_DRAINING || status == STATUS_FULL) && dw0 == 32'd0) begin
      for (int index = 0; index < queue_maybe_dropped[qid].size(); index++)
        if (queue_maybe_dropped[qid][index].cid == cid && (status == STATUS_DRAINING || queue_maybe_dropped[qid][index].either)) begin
          entry.cid = cid;
          entry.accepted = queue_maybe_dropped[qid][index].accepted;
          queue_maybe_dropped[qid].delete(index);
          matched = 1'b1;
          break;
        end
    end
    if (!matched && status == STATUS_FULL && dw0 == 32'd0) begin
      for (int index = 0; index < queue_early[qid].size(); index++)
        if (queue_early[qid][index].either && queue_early[qid][index].cid == cid) begin
          entry.cid = cid;
          entry.accepted = queue_early[qid][index].accepted;
          queue_early[qid].delete(index);
          queue_expect_high[qid]--;
          matched = 1'b1;
          break;
        end
    end
    if (!matched && status == STATUS_FULL && dw0 == 32'd0) begin
      int position;
      position = -1;
      for (int index = 0; index < queue_pending[qid].size(); index++)
        if (position < 0 && queue_pending[qid][index].either && queue_pending[qid][index].cid == cid) position = index;
      if (position >= 0) begin
        // rejects leave in order, so earlier undecided capsules were dispatched
        for (int index = 0; index < position; index++)
          if (queue_pending[qid][index].either || queue_pending[qid][index].undecided) begin
            queue_pending[qid][index].either = 1'b0;
            queue_pending[qid][index].undecided = 1'b0;
            queue_expect_low[qid]++;
          end
        entry.cid = cid;
        entry.accepted = queue_pending[qid][position].accepted;
        queue_pending[qid].delete(position);
        queue_expect_high[qid]--;
        matched = 1'b1;
      end
    end
    if (!matched && queue_completions[qid].size() > 0) begin
      entry = queue_completions[qid][0];
      if (entry.cid == cid && entry.status == status && entry.dw0 == dw0) begin
        void'(queue_completions[qid].pop_front());
        matched = 1'b1;
        from_backend = 1'b1;
      end
    end
    if (!matched) begin
      string expected;
      expected = "";
      if (queue_completions[qid].size() > 0)
        expected = $sformatf("%s completion cid %h status %h dw0 %h;", expected, queue_completions[qid][0].cid, queue_completions[qid][0].status, queue_completions[qid][0].dw0);
      if (queue_rejects[qid].size() > 0)
        expected = $sformatf("%s reject cid %h status %h;", expected, queue_rejects[qid][0].cid, queue_rejects[qid][0].status);
      fail($sformatf("unexpected entry for queue %0d cid %h status %h dw0 %h, expected:%s", qid, cid, status, dw0, expected));
      return;
    end

    if (!from_backend) begin
      queue_rejected[qid]++;
      cnt_rejects[slice]++;
      if (queue_completions[qid].size() > 0) begin
        lead = longint'(entry.accepted) - longint'(queue_completions[qid][0].accepted);
        if (lead > reject_lead_worst) reject_lead_worst = lead;
        if (lead > REJECT_ORDER_CYCLES)
          fail($sformatf("reject cid %h of queue %0d posted ahead of completion cid %h accepted %0d cycles before its capsule", cid, qid, queue_completions[qid][0].cid, lead));
      end
    end

    if (phase !== phase_at(qid, queue_entries[qid]))
      fail($sformatf("entry %0d of queue %0d (cid %h) has phase %0d, expected %0d", queue_entries[qid], qid, cid, phase, phase_at(qid, queue_entries[qid])));

    // sq head of the post that carries this entry
    limit = fold_limit(slice);
    if (errors_alone && status != 15'd0) begin
      // a post of its own, which no earlier and no later entry shares
      chosen = from_backend ? queue_posted[qid] + 1 : queue_posted[qid];
      if (queue_posted[qid] < queue_post_head[qid])
        fail($sformatf("entry cid %h of queue %0d with status %h shares a post with the entries before it", cid, qid, status));
      else if (sqhd !== head_at(qid, chosen))
        fail($sformatf("entry cid %h of queue %0d with status %h has sqhd %0d, expected %0d from a post of its own", cid, qid, status, sqhd, head_at(qid, chosen)));
      queue_post_head[qid] = chosen;
    end else if ((from_backend && queue_posted[qid] + 1 <= queue_post_head[qid]) || (!from_backend && queue_posted[qid] < queue_post_head[qid])) begin
      if (sqhd !== head_at(qid, queue_post_head[qid]))
        fail($sformatf("entry cid %h of queue %0d has sqhd %0d, expected %0d from the same post", cid, qid, sqhd, head_at(qid, queue_post_head[qid])));
    end else begin
      low = from_backend ? queue_posted[qid] + 1 : queue_post_head[qid];
      high = low + limit - 1;
      if (!from_backend && high > queue_post_head[qid] + limit - 1) high = queue_post_head[qid] + limit - 1;
      if (high > queue_completed[qid]) high = queue_completed[qid];
      if (high < low) high = low;
      chosen = -1;
      for (int count = low; count <= high; count++)
        if (chosen < 0 && sqhd == head_at(qid, count)) chosen = count;
      if (chosen < 0) begin
        fail($sformatf("entry cid %h of queue %0d has sqhd %0d, expected one of %0d to %0d", cid, qid, sqhd, head_at(qid, low), head_at(qid, high)));
        chosen = low;
      end
      queue_post_head[qid] = chosen;
    end
    if (from_backend) begin
      queue_posted[qid]++;
      last_entry_seen_cycle = cycle;
      last_entry_latency = cycle - longint'(entry.accepted);
      last_entry_qid = qid;
      post_bound_check(qid, slice, entry);
    end
    activity(qid);
    queue_entries[qid]++;
    cnt_entries[slice]++;
  endfunction

  // completions and entries of one queue in a row, with nothing else at the ports between them
  // and no entry ahead of the current burst, so that a post can be judged free of contention
  function automatic void activity(int qid);
    if (qid != activity_qid || qid < 0) begin
      activity_qid = qid;
      activity_run_start = cycle;
    end
    activity_cycle = cycle;
  endfunction

  // A post by age reaches tr_cqe at most MERGE_HOLD + 20 cycles after the be_cpl handshake. It is
  // asserted only where the ports carried nothing but that queue's completions and entries in
  // between, because other work delays it well beyond that under load; the rest is measured.
  function automatic void post_bound_check(int qid, int slice, entry_t entry);
    int hold;
    int excess;
    if (last_block_cycle + UNBLOCKED_SETTLE >= longint'(entry.accepted)) return;
    if (!entry.resident || queue_evicted_cycle[qid] >= longint'(entry.accepted)) return;
    hold = int'(entry.hold);
    if (int'(reg_hold[slice][7:0]) > hold) hold = int'(reg_hold[slice][7:0]);
    excess = int'(cycle - longint'(entry.accepted)) - hold;
    // an error completion posts without the hold, and flushes the entries of its queue before it
    if (entry.flushed != '0 && int'(cycle - longint'(entry.flushed)) < excess) excess = int'(cycle - longint'(entry.flushed));
    bound_seen++;
    if (excess > bound_worst_seen) bound_worst_seen = excess;
    if (activity_cycle > longint'(entry.accepted) && !(activity_qid == qid && activity_run_start <= longint'(entry.accepted))) return;
    if (entry_before_burst > longint'(entry.accepted)) return;
    bound_checked++;
    if (excess > bound_worst) bound_worst = excess;
    if (excess > POST_LATENCY_MARGIN)
      fail($sformatf("entry cid %h of queue %0d reached tr_cqe %0d cycles after its be_cpl handshake, more than MERGE_HOLD %0d and %0d",
                     entry.cid, qid, cycle - longint'(entry.accepted), hold, POST_LATENCY_MARGIN));
  endfunction

  // admin events

  function automatic logic [63:0] ack_word(logic [63:0] event_data, logic [7:0] status);
    return {event_data[63:48], 24'd0, status, event_data[15:0]};
  endfunction

  function automatic void admin_accepted(logic [63:0] data);
    logic [1:0] op;
    logic [13:0] qid;
    int slice;
    ack_t ack;
    op = data[1:0];
    qid = data[15:2];
    slice = slice_of(qid);
    activity(-1);
    gate_item(slice, 2, 2);
    event_by_tag[int'(data[63:48])] = data;
    event_acked.delete(int'(data[63:48]));
    event_cut.delete(int'(data[63:48]));
    ack.deferred = 1'b0;
    case (op)
      2'd1: begin
        if (queue_state[qid] == STATE_INVALID) begin
          ack.data = ack_word(data, ACK_DONE);
          queue_fresh(qid, data[31:16]);
          queue_open[qid] = 1'b0;
          queue_create_pending[qid] = 1'b1;

          // capsules taken while the queue was INVALID may still be behind the create
          while (queue_invalid_recent[qid].size() > 0) begin
            capsule_t capsule;
            capsule = queue_invalid_recent[qid].pop_front();
            capsule.either = inflight_high(qid) >= int'(queue_depth[qid]);
            queue_early[qid].push_back(capsule);
            queue_expect_high[qid]++;
            cnt_invalid[slice]--;
          end
        end else if (queue_state[qid] == STATE_ACTIVE) begin
          ack.data = ack_word(data, ACK_EXISTS);
        end else begin
          ack.data = ack_word(data, ACK_DRAINING);
        end
      end
      2'd2: begin
        if (queue_state[qid] == STATE_ACTIVE) begin
          ack.data = ack_word(data, ACK_DONE);
          ack.deferred = 1'b1;
          queue_state[qid] = STATE_DRAINING;

          // capsules still without a command may come after the delete in the slice
          for (int index = 0; index < queue_pending[qid].size(); index++) begin
            if (!queue_pending[qid][index].either) queue_expect_low[qid]--;
            queue_pending[qid][index].undecided = 1'b1;
          end
          while (queue_early[qid].size() > 0) begin
            capsule_t capsule;
            capsule = queue_early[qid].pop_back();
            capsule.undecided = 1'b1;
            queue_pending[qid].push_front(capsule);
          end
          queue_delete_seen[qid] = 1'b0;
          queue_open[qid] = 1'b0;
        end else if (queue_state[qid] == STATE_DRAINING) begin
          ack.data = ack_word(data, ACK_DRAINING);
        end else begin
          ack.data = ack_word(data, ACK_NO_QUEUE);
        end
      end
      default: ack.data = ack_word(data, ACK_BAD_OP);
    endcase
    ack_expect[slice].push_back(ack);
  endfunction

  // Once the delete has ended the queue, a capsule that met it and has no command came after it.
  // Its reject may still be on the way, as full when it was taken ahead of the delete.
  function automatic void undecided_after_delete(int qid);
    while (queue_pending[qid].size() > 0 && queue_pending[qid][$].undecided) begin
      queue_maybe_dropped[qid].push_front(queue_pending[qid].pop_back());
      queue_expect_high[qid]--;
    end
    queue_delete_seen[qid] = 1'b1;
  endfunction

  // an acknowledgement that the model does not expect, named by the event whose tag it carries
  function automatic void unexpected_ack(logic [63:0] data, int slice);
    int tag;
    logic [63:0] owner;
    tag = int'(data[63:48]);
    if (event_by_tag.exists(tag)) begin
      owner = event_by_tag[tag];
      if (owner[15:0] != data[15:0])
        fail($sformatf("acknowledgement %h (op %0d queue %0d status %0d) carries the tag of event %h, op %0d of queue %0d",
                       data, data[1:0], data[15:2], data[23:16], owner, owner[1:0], owner[15:2]));
      else if (event_acked.exists(tag))
        fail($sformatf("second acknowledgement %h (op %0d queue %0d status %0d) of the event acknowledged at cycle %0d",
                       data, data[1:0], data[15:2], data[23:16], event_acked[tag]));
      else if (event_cut.exists(tag))
        fail($sformatf("acknowledgement %h (op %0d queue %0d status %0d) of an event that the core reset at cycle %0d cut",
                       data, data[1:0], data[15:2], data[23:16], event_cut[tag]));
      else
        fail($sformatf("unexpected acknowledgement %h (op %0d queue %0d status %0d), next expected %h", data, data[1:0], data[15:2], data[23:16],
                       ack_expect[slice].size() > 0 ? ack_expect[slice][0].data : 64'd0));
    end else begin
      fail($sformatf("acknowledgement %h (op %0d queue %0d status %0d) carries the tag of no accepted event", data, data[1:0], data[15:2], data[23:16]));
    end
  endfunction

  function automatic void ack_seen(logic [63:0] data);
    logic [13:0] qid;
    int slice;
    bit matched;
    qid = data[15:2];
    slice = slice_of(qid);
    activity(-1);
    slice_work(slice);
    total_acks++;
    last_ack_cycle = cycle;
    if (data[47:24] != 24'd0)
      fail($sformatf("acknowledgement %h has nonzero reserved bits", data));
    matched = 1'b0;
    for (int index = 0; index < ack_expect[slice].size(); index++) begin
      if (ack_expect[slice][index].data == data) begin
        matched = 1'b1;
        ack_expect[slice].delete(index);
        break;
      end
      if (!ack_expect[slice][index].deferred) break;
    end
    if (!matched) begin
      unexpected_ack(data, slice);
      return;
    end
    event_acked[int'(data[63:48])] = cycle;
    if (data[1:0] == 2'd2 && data[23:16] == ACK_DONE) begin
      queue_deleted_cycle[qid] = cycle;
      undecided_after_delete(qid);
      if (queue_pending[qid].size() > 0 || int'(queue_base[qid].inflight) + queue_dispatched[qid] != queue_completed[qid])
        fail($sformatf("delete of queue %0d acknowledged with %0d commands not completed", qid, int'(queue_base[qid].inflight) + queue_dispatched[qid] - queue_completed[qid]));
      queue_state[qid] = STATE_INVALID;

      // no entry of the queue follows this acknowledgement, so a capsule that met the delete
      // and was not rejected has been dropped as INVALID
      cnt_invalid[slice] = cnt_invalid[slice] + queue_maybe_dropped[qid].size();
      queue_maybe_dropped[qid].delete();
    end
    if (data[1:0] == 2'd1 && data[23:16] == ACK_DONE) begin
      queue_create_pending[qid] = 1'b0;
      queue_open[qid] = 1'b1;
    end
  endfunction

  // fabric requests

  function automatic bit count_matches(int qid, logic [15:0] value, int low, int high, int which);
    for (int count = low; count <= high; count++) begin
      if (which == 0 && value == head_at(qid, count)) return 1'b1;
      if (which == 1 && value == tail_at(qid, count)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every record that a slice writes carries its reset epoch, which advances by one at every
  // core reset and whose bit 0 is the generation of its commands.
  function automatic void epoch_check(logic [13:0] qid, logic [15:0] epoch);
    int slice;
    slice = slice_of(qid);
    if (epoch_known[slice]) begin
      if (epoch != epoch_value[slice])
        fail($sformatf("record of queue %0d carries epoch %0d, and the records of slice %0d since the last core reset carry %0d", qid, epoch, slice, epoch_value[slice]));
      return;
    end
    if (epoch_next_known[slice] && epoch != epoch_next[slice])
      fail($sformatf("record of queue %0d carries epoch %0d, expected %0d after a core reset of slice %0d", qid, epoch, epoch_next[slice], slice));
    if (gen_known[slice] && epoch[0] != gen_value[slice])
      fail($sformatf("record of queue %0d carries epoch %0d while slice %0d dispatches with generation %0d", qid, epoch, slice, gen_value[slice]));
    epoch_known[slice] = 1'b1;
    epoch_value[slice] = epoch;
  endfunction

  function automatic void eviction_check(logic [13:0] qid, record_t record);
    int tail_low;
    int tail_high;
    int head_low;
    int head_high;
    int cq_low;
    int cq_high;
    int undecided;
    bit cq_ok;
    int span;
    if (record.zero != 13'd0)
      fail($sformatf("eviction of queue %0d has nonzero bits above the epoch", qid));
    epoch_check(qid, record.epoch);
    if (queue_state[qid] == STATE_INVALID) begin
      if (record.state != STATE_INVALID)
        fail($sformatf("eviction of queue %0d carries state %0d, the queue is INVALID", qid, record.state));
      return;
    end
    if (record.state == STATE_INVALID) begin
      undecided_after_delete(qid);
      if (queue_state[qid] != STATE_DRAINING || queue_pending[qid].size() > 0 || int'(queue_base[qid].inflight) + queue_dispatched[qid] != queue_completed[qid])
        fail($sformatf("queue %0d written back INVALID while state %0d with %0d commands not completed", qid, queue_state[qid], int'(queue_base[qid].inflight) + queue_dispatched[qid] - queue_completed[qid]));
      if (record.inflight != 16'd0)
        fail($sformatf("queue %0d written back INVALID with inflight %0d", qid, record.inflight));
    end
    // a delete that was accepted may not have reached the slice before this eviction
    if (record.state != queue_state[qid] && record.state != STATE_INVALID
        && !(queue_state[qid] == STATE_DRAINING && !queue_delete_seen[qid] && record.state == STATE_ACTIVE))
      fail($sformatf("eviction of queue %0d carries state %0d, expected %0d", qid, record.state, queue_state[qid]));
    if (record.state == STATE_DRAINING) queue_delete_seen[qid] = 1'b1;
    if (record.state != STATE_INVALID && record.depth != queue_depth[qid] && !(queue_depth[qid] == 16'd1 && record.depth == 16'd0))
      fail($sformatf("eviction of queue %0d carries depth %0d, expected %0d", qid, record.depth, queue_depth[qid]));
    undecided = queue_pending[qid].size() + queue_early[qid].size();
    span = modulus(qid);
    tail_low = queue_dispatched[qid];
    tail_high = queue_dispatched[qid] + undecided;
    head_low = queue_post_head[qid] > queue_posted[qid] ? queue_post_head[qid] : queue_posted[qid];
    head_high = queue_completed[qid];
    cq_low = queue_entries[qid];
    cq_high = queue_entries[qid] + (queue_completed[qid] - queue_posted[qid]) + queue_rejects[qid].size() + queue_maybe_dropped[qid].size() + undecided;
    if (tail_high - tail_low < span && !count_matches(qid, record.sq_tail, tail_low, tail_high, 1))
      fail($sformatf("eviction of queue %0d carries sq_tail %0d, expected %0d to %0d", qid, record.sq_tail, tail_at(qid, tail_low), tail_at(qid, tail_high)));
    if (head_high - head_low < span && !count_matches(qid, record.sq_head, head_low, head_high, 0))
      fail($sformatf("eviction of queue %0d carries sq_head %0d, expected %0d to %0d", qid, record.sq_head, head_at(qid, head_low), head_at(qid, head_high)));
    if (int'(record.inflight) > int'(queue_depth[qid]) || 16'((int'(record.sq_tail) - int'(record.sq_head) + span) % span) != record.inflight)
      fail($sformatf("eviction of queue %0d carries inflight %0d with sq_head %0d and sq_tail %0d at depth %0d", qid, record.inflight, record.sq_head, record.sq_tail, queue_depth[qid]));
    if (int'(record.inflight) < int'(queue_base[qid].inflight) + tail_low - head_high || int'(record.inflight) > int'(queue_base[qid].inflight) + tail_high - head_low)
      fail($sformatf("eviction of queue %0d carries inflight %0d, expected %0d to %0d", qid, record.inflight, int'(queue_base[qid].inflight) + tail_low - head_high, int'(queue_base[qid].inflight) + tail_high - head_low));
    cq_ok = 1'b0;
    for (int count = cq_low; count <= cq_high; count++)
      if (record.cq_tail == cq_at(qid, count) && record.phase == phase_at(qid, count)) cq_ok = 1'b1;
    if (!cq_ok)
      fail($sformatf("eviction of queue %0d carries cq_tail %0d phase %0d, expected cq_tail %0d phase %0d or up to %0d later entries", qid, record.cq_tail, record.phase, cq_at(qid, cq_low), phase_at(qid, cq_low), cq_high - cq_low));
  endfunction

  function automatic void request_seen(logic [127:0] data);
    logic [1:0] op;
    logic [13:0] qid;
    int slice;
    int set;
    record_t record;
    op = data[1:0];
    qid = data[15:2];
    record = data[127:16];
    slice = slice_of(qid);
    set = set_of(qid);
    activity(-1);
    slice_work(slice);
    case (op)
      2'd1: begin
        total_fills++;
        cnt_misses[slice]++;
        if (data[127:16] != '0)
          fail($sformatf("fill request for queue %0d carries a nonzero record", qid));
        if (fab_cached[qid])
          fail($sformatf("second fill request for queue %0d without an eviction between", qid));
        else if (set_cached[slice][set] >= WAYS)
          fail($sformatf("fill request for queue %0d while slice %0d set %0d already holds %0d queues", qid, slice, set, set_cached[slice][set]));
        fab_cached[qid] = 1'b1;
        fab_maybe[qid] = 1'b0;
        fab_pending[qid]++;
        fab_requested[qid]++;
        set_cached[slice][set]++;
      end
      2'd2: begin
        total_evictions++;
        cnt_evictions[slice]++;
        // the block holds no context of its own to evict before the fill of the queue returns
        if (fab_pending[qid] > 0)
          fail($sformatf("eviction of queue %0d presented before the data of its fill request returned", qid));
        if (fab_cached[qid]) begin
          fab_cached[qid] = 1'b0;
          set_cached[slice][set]--;
        end else if (fab_maybe[qid]) begin
          fab_maybe[qid] = 1'b0;
        end else begin
          fail($sformatf("eviction of queue %0d, which was not filled", qid));
        end
        eviction_check(qid, record);
        queue_evicted_cycle[qid] = cycle;
        last_evicted = qid;
        last_evicted_cycle = cycle;
      end
      default: fail($sformatf("fabric request with op %0d", op));
    endcase
  endfunction

  // the record of a never-created or deleted queue is not cached unless a create waits for it,
  // and a create or capsule arriving with the fill decides, so either outcome is allowed
  function automatic void fill_sent(logic [13:0] qid);
    if (fab_pending[qid] > 0) fab_pending[qid]--;
    if (store_view(qid).state == STATE_INVALID && !queue_create_pending[qid] && fab_cached[qid]) begin
      fab_cached[qid] = 1'b0;
      fab_maybe[qid] = 1'b1;
      set_cached[slice_of(qid)][set_of(qid)]--;
    end
  endfunction

  function automatic bit model_settled();
    for (int qid = 0; qid < QUEUES; qid++)
      if (!queue_idle(qid)) return 1'b0;
    for (int slice = 0; slice < SLICES; slice++)
      if (ack_expect[slice].size() > 0) return 1'b0;
    return be_jobs.size() == 0 && be_script.size() == 0 && fab_outstanding == 0 && fab_script.size() == 0
           && cap_script.size() == 0 && adm_script.size() == 0;
  endfunction

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    for (int qid = 0; qid < QUEUES; qid++) begin
      if (!queue_idle(qid) && shown < 8) begin
        shown++;
        $display("  queue %0d: %0d capsules without command, %0d completions and %0d rejects without entry",
                 qid, queue_pending[qid].size(), queue_completions[qid].size(), queue_rejects[qid].size());
      end
    end
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < ack_expect[slice].size(); index++)
        $display("  slice %0d: acknowledgement %h not seen", slice, ack_expect[slice][index].data);
    $display("  backend %0d jobs, %0d held, fabric %0d fills outstanding", be_jobs.size(), be_held.size(), fab_outstanding);
  endfunction

  // stimulus helpers

  function automatic logic [63:0] admin_event(int op, int qid, int depth);
    logic [63:0] data;
    data[1:0] = op[1:0];
    data[15:2] = qid[13:0];
    data[31:16] = depth[15:0];
    data[47:32] = cap_noise ? 16'($urandom) : 16'd0;
    data[63:48] = adm_next_tag;
    adm_next_tag++;
    return data;
  endfunction

  function automatic void admin_push(int op, int qid, int depth, int delay = 0);
    adm_script.push_back('{data: admin_event(op, qid, depth), not_before: 64'(cycle + delay)});
  endfunction

  function automatic logic [127:0] completion_word(job_t job);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    data[11:0] = job.tag;
    data[30:16] = job.status;
    data[63:32] = job.dw0;
    if (!cap_noise) begin
      data[15:12] = 4'd0;
      data[31] = 1'b0;
      data[127:64] = '0;
    end
    return data;
  endfunction

  // held commands of one queue (or of all, for a negative qid) complete after the given latency
  function automatic int release_held(int qid, int count, int latency);
    int released;
    int index;
    job_t job;
    released = 0;
    index = 0;
    while (index < be_held.size() && released < count) begin
      if (qid < 0 || int'(be_held[index].qid) == qid) begin
        job = be_held[index];
        job.due = 64'(cycle + latency);
        be_jobs.push_back(job);
        be_held.delete(index);
        released++;
      end else begin
        index++;
      end
    end
    return released;
  endfunction

  // the oldest held command of a queue completes at once with the given status
  function automatic bit complete_held_now(int qid, logic [14:0] status);
    job_t job;
    for (int index = 0; index < be_held.size(); index++) begin
      if (int'(be_held[index].qid) == qid) begin
        job = be_held[index];
        job.status = status;
        be_held.delete(index);
        be_script.push_back(completion_word(job));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the newest held command of a queue completes at once, ahead of the older ones
  function automatic bit complete_held_last(int qid, logic [14:0] status);
    job_t job;
    for (int index = be_held.size() - 1; index >= 0; index--) begin
      if (int'(be_held[index].qid) == qid) begin
        job = be_held[index];
        job.status = status;
        be_held.delete(index);
        be_script.push_back(completion_word(job));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int held_count(int qid);
    int count;
    count = 0;
    foreach (be_held[index])
      if (qid < 0 || int'(be_held[index].qid) == qid) count++;
    return count;
  endfunction

  // A deleted queue is written back only after the post that leaves nothing of it pending, so
  // its stored record counts every entry that the queue has posted.
  function automatic void written_back_check(int qid);
    int count;
    count = queue_entries[qid];
    if (store[qid].state != STATE_INVALID || store[qid].cq_tail != cq_at(qid, count) || store[qid].phase != phase_at(qid, count))
      fail($sformatf("deleted queue %0d stored with state %0d cq_tail %0d phase %0d after %0d entries, expected INVALID with cq_tail %0d phase %0d",
                     qid, store[qid].state, store[qid].cq_tail, store[qid].phase, count, cq_at(qid, count), phase_at(qid, count)));
  endfunction

  // the stored context of an evicted queue, with nothing of it in flight
  function automatic void stored_context_check(int qid);
    record_t expected;
    expected = queue_base[qid];
    expected.epoch = store[qid].epoch;
    expected.sq_tail = tail_at(qid, queue_dispatched[qid]);
    expected.sq_head = head_at(qid, queue_posted[qid]);
    expected.cq_tail = cq_at(qid, queue_entries[qid]);
    expected.phase = phase_at(qid, queue_entries[qid]);
    expected.inflight = 16'(int'(queue_base[qid].inflight) + queue_dispatched[qid] - queue_posted[qid]);
    if (store[qid] != expected)
      fail($sformatf("queue %0d stored as %h after %0d commands, %0d posted completions and %0d entries, expected %h",
                     qid, store[qid], queue_dispatched[qid], queue_posted[qid], queue_entries[qid], expected));
  endfunction

  function automatic void deleted_queues_check();
    for (int qid = 0; qid < QUEUES; qid++)
      if (queue_deleted_cycle[qid] > 0 && queue_state[qid] == STATE_INVALID && !queue_create_pending[qid]) written_back_check(qid);
  endfunction

  // capsules that were accepted for a queue while its drain could end become drops
  function automatic void settle_maybe_dropped();
    int slice;
    for (int qid = 0; qid < QUEUES; qid++) begin
      slice = slice_of(14'(qid));
      cnt_invalid[slice] = cnt_invalid[slice] + queue_maybe_dropped[qid].size();
      queue_maybe_dropped[qid].delete();
    end
  endfunction

endpackage
