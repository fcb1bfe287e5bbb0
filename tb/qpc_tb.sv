`timescale 1ns/1ps

module qpc_tb;
  import qpc_tb_pkg::*;

  real core_period = 1.1235;
  longint cycle_limit = 200000;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         tr_cap_valid;
  logic         tr_cap_ready;
  logic [127:0] tr_cap_data;
  logic         tr_cqe_valid;
  logic         tr_cqe_ready;
  logic [127:0] tr_cqe_data;
  logic         be_cmd_valid;
  logic         be_cmd_ready;
  logic [127:0] be_cmd_data;
  logic         be_cpl_valid;
  logic         be_cpl_ready;
  logic [127:0] be_cpl_data;
  logic         fab_req_valid;
  logic [127:0] fab_req_data;
  logic         fab_req_credit;
  logic         fab_fill_valid;
  logic [127:0] fab_fill_data;
  logic         fab_fill_credit;
  logic         adm_evt_valid;
  logic         adm_evt_ready;
  logic [63:0]  adm_evt_data;
  logic         adm_ack_valid;
  logic         adm_ack_ready;
  logic [63:0]  adm_ack_data;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  logic         expect_idle = 1'b0;

  qpc_top dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .tr_cap_valid    (tr_cap_valid),
    .tr_cap_ready    (tr_cap_ready),
    .tr_cap_data     (tr_cap_data),
    .tr_cqe_valid    (tr_cqe_valid),
    .tr_cqe_ready    (tr_cqe_ready),
    .tr_cqe_data     (tr_cqe_data),
    .be_cmd_valid    (be_cmd_valid),
    .be_cmd_ready    (be_cmd_ready),
    .be_cmd_data     (be_cmd_data),
    .be_cpl_valid    (be_cpl_valid),
    .be_cpl_ready    (be_cpl_ready),
    .be_cpl_data     (be_cpl_data),
    .fab_req_valid   (fab_req_valid),
    .fab_req_data    (fab_req_data),
    .fab_req_credit  (fab_req_credit),
    .fab_fill_valid  (fab_fill_valid),
    .fab_fill_data   (fab_fill_data),
    .fab_fill_credit (fab_fill_credit),
    .adm_evt_valid   (adm_evt_valid),
    .adm_evt_ready   (adm_evt_ready),
    .adm_evt_data    (adm_evt_data),
    .adm_ack_valid   (adm_ack_valid),
    .adm_ack_ready   (adm_ack_ready),
    .adm_ack_data    (adm_ack_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  transport_model u_transport (
    .clk       (core_clk),
    .cap_valid (tr_cap_valid),
    .cap_ready (tr_cap_ready),
    .cap_data  (tr_cap_data),
    .cqe_valid (tr_cqe_valid),
    .cqe_ready (tr_cqe_ready),
    .cqe_data  (tr_cqe_data)
  );

  backend_model u_backend (
    .clk       (core_clk),
    .cmd_valid (be_cmd_valid),
    .cmd_ready (be_cmd_ready),
    .cmd_data  (be_cmd_data),
    .cpl_valid (be_cpl_valid),
    .cpl_ready (be_cpl_ready),
    .cpl_data  (be_cpl_data)
  );

  fabric_model u_fabric (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req_valid   (fab_req_valid),
    .req_data    (fab_req_data),
    .req_credit  (fab_req_credit),
    .fill_valid  (fab_fill_valid),
    .fill_data   (fab_fill_data),
    .fill_credit (fab_fill_credit)
  );

  admin_model u_admin (
    .clk       (core_clk),
    .evt_valid (adm_evt_valid),
    .evt_ready (adm_evt_ready),
    .evt_data  (adm_evt_data),
    .ack_valid (adm_ack_valid),
    .ack_ready (adm_ack_ready),
    .ack_data  (adm_ack_data)
  );

  port_monitor u_monitor (
    .clk             (core_clk),
    .core_rst_n      (core_rst_n),
    .tr_cap_ready    (tr_cap_ready),
    .tr_cqe_valid    (tr_cqe_valid),
    .tr_cqe_ready    (tr_cqe_ready),
    .tr_cqe_data     (tr_cqe_data),
    .be_cmd_valid    (be_cmd_valid),
    .be_cmd_ready    (be_cmd_ready),
    .be_cmd_data     (be_cmd_data),
    .be_cpl_ready    (be_cpl_ready),
    .fab_req_valid   (fab_req_valid),
    .fab_fill_credit (fab_fill_credit),
    .adm_evt_ready   (adm_evt_ready),
    .adm_ack_valid   (adm_ack_valid),
    .adm_ack_ready   (adm_ack_ready),
    .adm_ack_data    (adm_ack_data),
    .expect_idle     (expect_idle)
  );

  always @(expect_idle) gate_window(expect_idle);

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.1235;
  end

  always begin
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever begin
      #2.5;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
      report_outstanding();
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
  end

  // register ring master

  typedef struct packed {
    logic [47:0] frame;
    logic [63:0] sent;
  } passing_t;

  longint       ring_cycle = 0;
  int           ring_reset_age = 0;
  logic [15:0]  ring_words [$];
  longint       ring_frame_start = 0;
  passing_t     ring_passing [$];
  bit           ring_busy = 1'b0;
  logic [9:0]   ring_expect;
  bit           ring_answered = 1'b0;
  bit           ring_answer_error = 1'b0;
  logic [31:0]  ring_answer_data;
  longint       ring_in_start = 0;
  int           ring_in_words = 0;

  function automatic void ring_frame_seen(logic [15:0] head, logic [15:0] high, logic [15:0] low);
    longint delay;
    if (ring_passing.size() > 0 && ring_passing[0].frame == {head, high, low}) begin
      delay = ring_frame_start - longint'(ring_passing[0].sent);
      if (delay < 2 || delay > 5)
        fail($sformatf("ring frame %h passed after %0d ring cycles", {head, high, low}, delay));
      void'(ring_passing.pop_front());
    end else if (head[15:14] == 2'd3 && head[12:10] == 3'd2) begin
      if (!ring_busy)
        fail($sformatf("ring response %h with no access outstanding", {head, high, low}));
      else if (head[9:0] != ring_expect)
        fail($sformatf("ring response for target %0d address %h, expected target %0d address %h", head[9:6], head[5:0], ring_expect[9:6], ring_expect[5:0]));
      else begin
        ring_busy = 1'b0;
        ring_answered = 1'b1;
        ring_answer_error = head[13];
        ring_answer_data = {high, low};
      end
    end else begin
      fail($sformatf("unexpected ring frame %h", {head, high, low}));
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n && ring_in_valid) begin
      if (ring_in_words == 0) ring_in_start = ring_cycle;
      ring_in_words = (ring_in_words + 1) % 3;
    end
    if (ring_busy) all_slices_work();
    if (!ring_rst_n) begin
      ring_in_words = 0;
      ring_reset_age++;
      ring_words.delete();
      if (ring_reset_age > 2 && ring_out_valid !== 1'b0) fail("ring_out_valid during ring reset");
    end else begin
      if (ring_reset_age > 0 && ring_out_valid !== 1'b0) fail("ring_out_valid not low in the first ring cycle after a ring reset");
      ring_reset_age = 0;
      if (ring_out_valid === 1'b1) begin
        if (ring_words.size() == 0) ring_frame_start = ring_cycle;
        ring_words.push_back(ring_out_data);
        if (ring_words.size() == 3) begin
          ring_frame_seen(ring_words[0], ring_words[1], ring_words[2]);
          ring_words.delete();
        end
      end else begin
        if (ring_out_valid !== 1'b0) fail("unknown ring_out_valid");
        if (ring_words.size() != 0) fail("ring frame cut short");
        ring_words.delete();
      end
    end
  end

  task automatic ring_send(input logic [15:0] head, input logic [15:0] high, input logic [15:0] low);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= head;
    @(posedge ring_clk);
    ring_in_data <= high;
    @(posedge ring_clk);
    ring_in_data <= low;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  // frames for other stops back to back, with no idle word between them
  task automatic ring_pass_burst(input int count, input int seed);
    logic [47:0] frame;
    for (int index = 0; index < count; index++) begin
      frame = {2'd1 + 2'(index % 3), 1'b0, 3'(index % 2 == 0 ? 3 : 6), 4'(index), 6'(seed + index), 16'(seed * 977 + index), 16'(index * 4099)};
      if (frame[47:46] == 2'd3) frame[44:42] = 3'd4;
      @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= frame[47:32];
      @(posedge ring_clk);
      ring_in_data <= frame[31:16];
      @(posedge ring_clk);
      ring_in_data <= frame[15:0];
      ring_passing.push_back('{frame: frame, sent: 64'(ring_in_start)});
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  task automatic ring_pass(input logic [15:0] head, input logic [15:0] high, input logic [15:0] low);
    ring_send(head, high, low);
    ring_passing.push_back('{frame: {head, high, low}, sent: 64'(ring_in_start)});
  endtask

  task automatic ring_start(input logic [1:0] kind, input int target, input logic [5:0] address, input logic [31:0] data);
    ring_busy = 1'b1;
    ring_answered = 1'b0;
    ring_expect = {target[3:0], address};
    ring_send({kind, 1'b0, 3'd2, target[3:0], address}, data[31:16], data[15:0]);
  endtask

  task automatic ring_finish(input logic [1:0] kind, input logic [31:0] data, output bit error, output logic [31:0] read_data);
    int waited;
    waited = 0;
    while (!ring_answered && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!ring_answered) begin
      fail($sformatf("no ring response for target %0d address %h", ring_expect[9:6], ring_expect[5:0]));
      ring_busy = 1'b0;
      error = 1'b1;
      read_data = '0;
      return;
    end
    error = ring_answer_error;
    read_data = ring_answer_data;
    if (kind == 2'd2 && read_data != data)
      fail($sformatf("write response for target %0d address %h carries %h, not the data %h", ring_expect[9:6], ring_expect[5:0], read_data, data));
  endtask

  task automatic ring_access(input logic [1:0] kind, input int target, input logic [5:0] address, input logic [31:0] data,
                             output bit error, output logic [31:0] read_data);
    ring_start(kind, target, address, data);
    ring_finish(kind, data, error, read_data);
  endtask

  task automatic reg_read(input int target, input logic [5:0] address, output logic [31:0] data);
    bit error;
    ring_access(2'd1, target, address, 32'd0, error, data);
    if (error) fail($sformatf("read of target %0d address %h answered with an error", target, address));
  endtask

  task automatic reg_write(input int target, input logic [5:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] echo;
    ring_access(2'd2, target, address, data, error, echo);
    if (error) fail($sformatf("write of target %0d address %h answered with an error", target, address));
    if (target < SLICES) begin
      case (address)
        REG_CTRL: reg_ctrl[target] = data & 32'h1;
        REG_MERGE_HOLD: reg_hold[target] = data & 32'hff;
        REG_MERGE_FOLD_MAX: reg_fold[target] = data & 32'h7;
        REG_CNT_CAPSULES: cnt_capsules[target] = 0;
        REG_CNT_MISSES: cnt_misses[target] = 0;
        REG_CNT_COMPLETIONS: cnt_completions[target] = 0;
        REG_CNT_DROPPED: cnt_dropped[target] = 0;
        REG_CNT_POSTS: cnt_entries[target] = 0;
        REG_CNT_REJECTS: cnt_rejects[target] = 0;
        REG_CNT_EVICTIONS: cnt_evictions[target] = 0;
        REG_CNT_INVALID: cnt_invalid[target] = 0;
        default: ;
      endcase
    end
  endtask

  task automatic expect_reg(input int target, input logic [5:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(target, address, data);
    if (data !== expected)
      fail($sformatf("target %0d %s reads %h, expected %h", target, name, data, expected));
  endtask

  task automatic expect_error(input logic [1:0] kind, input int target, input logic [5:0] address);
    bit error;
    logic [31:0] data;
    ring_access(kind, target, address, 32'h0000_0000, error, data);
    if (!error) fail($sformatf("access %0d to target %0d address %h was not answered with an error", kind, target, address));
    else if (kind == 2'd1 && data !== 32'd0) fail($sformatf("error response to a read of target %0d address %h carries %h", target, address, data));
  endtask

  // the ring side answers with errors until it has seen the bridge idle
  task automatic ring_wait_ready();
    bit error;
    logic [31:0] data;
    for (int attempt = 0; attempt < 30; attempt++) begin
      ring_access(2'd1, TOP_TARGET, TOP_ID, 32'd0, error, data);
      if (!error) begin
        if (data !== BLOCK_ID) fail($sformatf("ID reads %h", data));
        return;
      end
    end
    fail("register ring still answers with errors");
  endtask

  task automatic check_slice_counters(input int slice);
    logic [31:0] posts;
    int limit;
    expect_reg(slice, REG_STATUS, 32'h1, "STATUS");
    expect_reg(slice, REG_CNT_CAPSULES, 32'(cnt_capsules[slice]), "CNT_CAPSULES");
    expect_reg(slice, REG_CNT_MISSES, 32'(cnt_misses[slice]), "CNT_MISSES");
    expect_reg(slice, REG_CNT_COMPLETIONS, 32'(cnt_completions[slice]), "CNT_COMPLETIONS");
    expect_reg(slice, REG_CNT_DROPPED, 32'(cnt_dropped[slice]), "CNT_DROPPED");
    expect_reg(slice, REG_CNT_REJECTS, 32'(cnt_rejects[slice]), "CNT_REJECTS");
    expect_reg(slice, REG_CNT_EVICTIONS, 32'(cnt_evictions[slice]), "CNT_EVICTIONS");
    expect_reg(slice, REG_CNT_INVALID, 32'(cnt_invalid[slice]), "CNT_INVALID");
    reg_read(slice, REG_CNT_POSTS, posts);
    limit = fold_limit(slice);
    if (longint'(posts) > cnt_entries[slice] || longint'(posts) * limit < cnt_entries[slice])
      fail($sformatf("slice %0d CNT_POSTS reads %0d for %0d entries", slice, posts, cnt_entries[slice]));
  endtask

  task automatic check_top_registers();
    expect_reg(TOP_TARGET, TOP_ID, BLOCK_ID, "ID");
    expect_reg(TOP_TARGET, TOP_STATUS, 32'hff, "STATUS");
    expect_reg(TOP_TARGET, TOP_REQ_CREDITS, 32'(u_fabric.credits_held), "REQ_CREDITS");
  endtask

  // test helpers

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void defaults();
    cap_rate = 0;
    cap_cold_permille = 0;
    cap_pool.delete();
    cap_cold_pool.delete();
    cap_noise = 1'b1;
    cqe_ready_percent = 100;
    cqe_block = 1'b0;
    cmd_ready_percent = 100;
    cmd_block = 1'b0;
    be_latency_min = 8;
    be_latency_max = 64;
    be_error_percent = 5;
    be_hold_all = 1'b0;
    fab_places = 8;
    fab_window = FILL_CREDITS;
    fab_latency_min = 16;
    fab_latency_max = 48;
    fab_extra_credits = 0;
    fab_credit_hold = 1'b0;
    ack_ready_percent = 100;
    ack_block = 1'b0;
  endfunction

  task automatic wait_core_ready();
    while (!u_monitor.core_ready) @(posedge core_clk);
    cycles(24);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge ring_clk);
        #1.1;
        ring_rst_n = 1'b1;
      end
    join_none
    cycles(20);
    core_reset_model();
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    wait_core_ready();
    ring_wait_ready();
    slice_rules_check();
  endtask

  task automatic core_reset(input int length);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    cycles(length);
    core_reset_model();
    #(core_period * 0.4);
    core_rst_n = 1'b1;
  endtask

  function automatic bit all_open(int list[$]);
    foreach (list[index])
      if (!queue_open[list[index]]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic create_queues(input int list[$], input int depth);
    int waited;
    foreach (list[index]) admin_push(1, list[index], depth);
    waited = 0;
    while (!all_open(list) && waited < 40 * list.size() + 4000) begin
      cycles(8);
      waited += 8;
    end
    if (!all_open(list)) fail($sformatf("%0d creates not acknowledged", list.size()));
  endtask

  function automatic bit ports_quiet();
    return !tr_cap_valid && !be_cpl_valid && !adm_evt_valid && !tr_cqe_valid && !be_cmd_valid && !fab_req_valid && !adm_ack_valid;
  endfunction

  task automatic settle(input int limit);
    int waited;
    waited = 0;
    while (!(model_settled() && ports_quiet()) && waited < limit) begin
      cycles(16);
      waited += 16;
    end
    if (!(model_settled() && ports_quiet())) begin
      fail($sformatf("block did not settle within %0d cycles", limit));
      report_outstanding();
    end
    cycles(16);
    early_settled();
    expect_idle = 1'b1;
    cycles(48);
    expect_idle = 1'b0;
  endtask

  task automatic wait_dispatched(input int qid, input int count, input int limit);
    int waited;
    waited = 0;
    while (queue_dispatched[qid] < count && waited < limit) begin
      cycles(4);
      waited += 4;
    end
    if (queue_dispatched[qid] < count)
      fail($sformatf("queue %0d dispatched %0d commands, expected %0d", qid, queue_dispatched[qid], count));
  endtask

  task automatic wait_idle(input int list[$], input int limit);
    int waited;
    bit idle;
    waited = 0;
    idle = 1'b0;
    while (!idle && waited < limit) begin
      cycles(4);
      waited += 4;
      idle = cap_script.size() == 0;
      foreach (list[index]) idle = idle && queue_idle(list[index]);
    end
    if (!idle) fail($sformatf("%0d queues not idle within %0d cycles", list.size(), limit));
  endtask

  task automatic wait_rejected(input int qid, input int count, input int limit);
    int waited;
    waited = 0;
    while (queue_rejected[qid] < count && waited < limit) begin
      cycles(4);
      waited += 4;
    end
    if (queue_rejected[qid] != count)
      fail($sformatf("queue %0d posted %0d rejects, expected %0d", qid, queue_rejected[qid], count));
  endtask

  task automatic send_and_dispatch(input int qid, input int count);
    int target;
    target = queue_dispatched[qid] + count;
    send_capsules(qid, count);
    wait_dispatched(qid, target, 2000);
  endtask

  task automatic wait_invalid(input int qid, input int limit);
    int waited;
    waited = 0;
    while (queue_state[qid] != STATE_INVALID && waited < limit) begin
      cycles(4);
      waited += 4;
    end
    if (queue_state[qid] != STATE_INVALID) fail($sformatf("delete of queue %0d not acknowledged", qid));
  endtask

  task automatic send_capsules(input int qid, input int count);
    for (int index = 0; index < count; index++) cap_script.push_back('{qid: 14'(qid), not_before: 64'd0});
  endtask

  task automatic finish_test();
    cap_rate = 0;
    cqe_block = 1'b0;
    cmd_block = 1'b0;
    ack_block = 1'b0;
    cqe_ready_percent = 100;
    cmd_ready_percent = 100;
    ack_ready_percent = 100;
    be_hold_all = 1'b0;
    for (int qid = 0; qid < QUEUES; qid++) queue_hold[qid] = 1'b0;
    void'(release_held(-1, 1 << 30, 4));
    settle(20000);
    settle_maybe_dropped();
    deleted_queues_check();
    if (!u_fabric.fill_credits_home())
      fail($sformatf("fill credits not all returned: %0d granted for %0d fills", u_fabric.credit_pulses, u_fabric.fills_sent));
    $display("merge hold bound: %0d entries without contention, the latest %0d cycles past MERGE_HOLD; %0d entries with no output blocked, the latest %0d past",
             bound_checked, bound_worst, bound_seen, bound_worst_seen);
    $display("rejects posted ahead of a completion of their queue: the latest capsule %0d cycles after the completion", reject_lead_worst);
    $display("%0d entries reached tr_cqe after the delete acknowledgement of their queue", entries_after_delete);
    if (slice_rules_on)
      $display("slice clocks: %0d edges, %0d with the block idle, the latest %0d cycles after the slice's last work; %0d items found the gate open; %0d slice resets checked",
               gate_edges.sum(), gate_quiet_edges, gate_tail_worst, gate_opened, slice_resets);
    else
      $display("slice rules left out: no slice monitors in this bench");
    $display("FIGURE post_latency_excess %0d", bound_worst_seen);
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d capsules, %0d commands, %0d entries, %0d fills, %0d evictions, %0d acknowledgements",
             test_name, total_capsules, total_commands, total_entries, total_fills, total_evictions, total_acks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  function automatic int pick_uncached(int list[$]);
    foreach (list[index])
      if (!fab_cached[list[index]]) return list[index];
    return -1;
  endfunction

  function automatic int pick_cached(int list[$]);
    foreach (list[index])
      if (fab_cached[list[index]]) return list[index];
    return -1;
  endfunction

  typedef int queue_list_t[$];

  function automatic queue_list_t one(int qid);
    queue_list_t list;
    list.push_back(qid);
    return list;
  endfunction

  function automatic job_t held_job(int qid);
    foreach (be_held[index])
      if (int'(be_held[index].qid) == qid) return be_held[index];
    fail($sformatf("no command of queue %0d held", qid));
    return '0;
  endfunction

  // sustained workload at line rate

  task automatic test_workload();
    int hot[$];
    int cold[$];
    int all[$];
    longint start_capsules;
    longint start_fills;
    longint start_cycle;
    longint accepted;
    longint fills;
    int rate;
    cycle_limit = 60000;
    power_up();
    for (int slice = 0; slice < SLICES; slice++)
      for (int set = 0; set < 12; set++) begin
        for (int tag = 0; tag < 4; tag++) hot.push_back(qid_of(slice, set * 5 + 3, tag));
        cold.push_back(qid_of(slice, set * 5 + 3, 4));
      end
    all = {hot, cold};
    fab_latency_min = 8;
    fab_latency_max = 24;
    create_queues(all, 63);

    be_latency_min = 32;
    be_latency_max = 160;
    be_error_percent = 3;
    fab_latency_min = 16;
    fab_latency_max = 48;
    cap_pool = hot;
    cap_cold_pool = cold;
    cap_cold_permille = 50;
    cap_rate = 100;
    cycles(2000);

    start_capsules = total_capsules;
    start_fills = total_fills;
    start_cycle = cycle;
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    cycles(8000);
    accepted = total_capsules - start_capsules;
    fills = total_fills - start_fills;
    rate = int'(accepted * 1000 / (cycle - start_cycle));
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    $display("FIGURE capsules_per_kcycle %0d", rate);
    $display("FIGURE fill_permille %0d", accepted > 0 ? fills * 1000 / accepted : 0);
    $display("workload window of %0d cycles after 2000 of warm-up: %0d capsules, %0d fills; backend latency %0d to %0d cycles, fill latency %0d to %0d",
             cycle - start_cycle, accepted, fills, be_latency_min, be_latency_max, fab_latency_min, fab_latency_max);
    if (rate < 770) fail($sformatf("sustained workload took %0d capsules per 1000 cycles, below 770", rate));
    cap_rate = 0;
    settle(20000);
    check_slice_counters(0);
    check_slice_counters(5);
    finish_test();
  endtask

  // Misses whose fills are withheld leave entries that wait only for data, which hold no work, so
  // the slice's clock stops: first one entry, then five. A miss that then finds every way of its
  // set waiting for a fill chooses its victim again every eight cycles, which keeps it running.
  // Entries are taken lowest first, so each case lands in the entries that it names.
  task automatic idle_gate_fill_wait();
    int crowd[$];
    int cold[$];
    int other[$];
    int slice;
    longint edges;
    slice = 6;
    for (int tag = 0; tag < 9; tag++) crowd.push_back(qid_of(slice, 70, tag));
    for (int tag = 0; tag < 5; tag++) other.push_back(qid_of(slice, 71, tag));
    create_queues(crowd, 7);
    create_queues(other, 7);
    settle(3000);
    foreach (crowd[index])
      if (!fab_cached[crowd[index]]) cold.push_back(crowd[index]);
    cold.push_back(pick_uncached(other));
    if (cold.size() != 6 || cold[5] < 0) fail($sformatf("slice %0d sets 70 and 71 leave %0d queues uncached", slice, cold.size()));

    // one miss waits in entry 0, then four more in entries 1 to 4, the last in another set
    foreach (cold[index]) fab_fill_hold[cold[index]] = 1'b1;
    for (int round = 0; round < 2; round++) begin
      int waiting[$];
      if (round == 0) waiting = one(cold[0]);
      else waiting = {cold[1], cold[2], cold[3], cold[5]};
      foreach (waiting[index]) send_capsules(waiting[index], 1);
      for (int waited = 0; waited < 400 && pick_uncached(waiting) >= 0; waited += 4) cycles(4);
      cycles(40);
      edges = gate_edges[slice];
      cycles(100);
      if (slice_rules_on && gate_edges[slice] != edges)
        fail($sformatf("slice %0d clock ran %0d of 100 cycles while its misses waited only for fills", slice, gate_edges[slice] - edges));
    end

    // the other set's miss leaves entry 4, and a miss that finds no way to take gets it
    fab_fill_hold[cold[5]] = 1'b0;
    wait_dispatched(cold[5], 1, 2000);
    cycles(20);
    send_capsules(cold[4], 1);
    cycles(40);
    edges = gate_edges[slice];
    cycles(100);
    if (slice_rules_on && gate_edges[slice] - edges != 100)
      fail($sformatf("slice %0d clock ran %0d of 100 cycles while a miss waited for a way", slice, gate_edges[slice] - edges));
    foreach (cold[index]) fab_fill_hold[cold[index]] = 1'b0;
    settle(4000);
  endtask

  // A delete that starts a drain sends nothing, so the slice's clock runs for the delete's own
  // stages alone: the edge register, the admin queue and S1 to S5.
  task automatic idle_gate_delete();
    int closing;
    int slice;
    longint edges;
    slice = 5;
    closing = qid_of(slice, 72, 1);
    create_queues(one(closing), 7);
    queue_hold[closing] = 1'b1;
    send_and_dispatch(closing, 1);
    settle(2000);
    edges = gate_edges[slice];
    admin_push(2, closing, 0);
    cycles(60);
    if (slice_rules_on && gate_edges[slice] - edges != 7)
      fail($sformatf("delete that starts a drain clocked slice %0d %0d times, expected 7", slice, gate_edges[slice] - edges));
    queue_hold[closing] = 1'b0;
    void'(release_held(closing, 1, 2));
    wait_invalid(closing, 2000);
    settle(2000);
  endtask

  // Capsules for a queue that was never created park behind its miss, and the fill replays and
  // drops them all, which is a slice's longest run of work without a port event.
  task automatic idle_gate_drop_tail();
    int stray;
    stray = qid_of(2, 99, 13);
    send_capsules(stray, 16);
    for (int waited = 0; waited < 600 && last_filled != stray; waited++) cycles(1);
    settle(2000);
    check_slice_counters(2);
  endtask

  // idle block with register reads in the middle

  task automatic test_idle();
    int pool[$];
    cycle_limit = 40000;

    // a capsule and an event wait at the ports from power-up, so they are taken in the first ready cycle
    send_capsules(qid_of(4, 9, 9), 1);
    admin_push(1, qid_of(3, 64, 0), 31);
    power_up();
    for (int slice = 0; slice < SLICES; slice++)
      for (int tag = 0; tag < 3; tag++) pool.push_back(qid_of(slice, 64 + tag, tag));
    create_queues(pool, 31);
    cap_pool = pool;
    cap_rate = 50;
    cycles(600);
    cap_rate = 0;
    settle(10000);

    expect_idle = 1'b1;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    cycles(1500);
    check_slice_counters(0);
    check_slice_counters(7);
    check_top_registers();
    cycles(1500);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    expect_idle = 1'b0;

    cap_rate = 50;
    cycles(300);
    cap_rate = 0;
    settle(10000);
    idle_retire_wake();
    check_slice_counters(7);
    idle_gate_fill_wait();
    idle_gate_delete();
    idle_gate_drop_tail();
    finish_test();
  endtask

  // Three entries wait in the top's places at tr_cqe while their slice goes idle and its clock
  // stops. Their retire pulses must still reach the slice, or a later delete of its idle queue
  // waits for ever.
  task automatic idle_retire_wake();
    int poster;
    int closing;
    poster = qid_of(6, 20, 1);
    closing = qid_of(6, 21, 1);
    create_queues({poster, closing}, 15);
    settle(2000);
    queue_hold[poster] = 1'b1;
    send_and_dispatch(poster, 3);
    cqe_block = 1'b1;
    void'(release_held(poster, 3, 0));
    queue_hold[poster] = 1'b0;
    cycles(300);
    cqe_block = 1'b0;
    cycles(50);
    admin_push(2, closing, 0);
    wait_invalid(closing, 500);
    settle(2000);
  endtask

  // one hot queue back to back, then pointer wrap and merge settings

  task automatic single_entry_latency_task(input int qid, output longint latency);
    longint mark;
    queue_hold[qid] = 1'b1;
    send_and_dispatch(qid, 1);
    cycles(20);
    mark = total_entries;
    void'(complete_held_now(qid, 15'd0));
    queue_hold[qid] = 1'b0;
    while (total_entries == mark) cycles(1);
    latency = last_entry_latency;
    cycles(20);
  endtask

  // one hot queue with a post per completion, until CNT_HITS carries into its upper half
  task automatic hot_hit_counter_carry();
    int carry;
    logic [31:0] hits;
    logic [31:0] posts;
    carry = qid_of(0, 17, 3);
    create_queues(one(carry), 1023);
    reg_write(0, REG_CTRL, 32'd0);
    reg_write(0, REG_CNT_HITS, 32'd0);
    reg_write(0, REG_CNT_CAPSULES, 32'd0);
    reg_write(0, REG_CNT_POSTS, 32'd0);
    be_latency_min = 4;
    be_latency_max = 40;
    cap_pool = one(carry);
    cap_rate = 100;
    while (cnt_capsules[0] < 32'h8000 + 256) cycles(100);
    cap_rate = 0;
    settle(6000);
    reg_read(0, REG_CNT_HITS, hits);
    reg_read(0, REG_CNT_POSTS, posts);
    expect_reg(0, REG_CNT_CAPSULES, 32'(cnt_capsules[0]), "CNT_CAPSULES");
    if (longint'(hits) != cnt_capsules[0] + longint'(posts) || hits < 32'h10000)
      fail($sformatf("slice 0 CNT_HITS reads %0d for %0d capsules and %0d posts to a cached queue", hits, cnt_capsules[0], posts));
    reg_write(0, REG_CTRL, 32'd1);
  endtask

  // four other queues of its set take the ways until the queue's context goes to the store
  task automatic evict_checked(input int qid);
    int mates[$];
    for (int tag = 0; tag < 16 && mates.size() < WAYS; tag++)
      if (qid_of(slice_of(14'(qid)), set_of(14'(qid)), tag) != qid) mates.push_back(qid_of(slice_of(14'(qid)), set_of(14'(qid)), tag));
    create_queues(mates, 7);
    for (int round = 0; round < 8 && fab_cached[qid]; round++) begin
      foreach (mates[index]) send_capsules(mates[index], 1);
      settle(3000);
    end
    if (fab_cached[qid]) fail($sformatf("queue %0d stayed cached", qid));
    settle(2000);
    stored_context_check(qid);
  endtask

  task automatic test_hot();
    int hot;
    int wrap;
    int fold;
    int deep;
    int hot_slice;
    int fold_slice;
    longint start_capsules;
    longint start_cycle;
    longint commands;
    logic [31:0] posts;
    logic [31:0] completions;
    logic [31:0] hits;
    longint latency_short;
    longint latency_long;
    longint latency_direct;
    longint mark;
    int crowd[$];
    int first_posted;
    int posted;
    logic [31:0] status;
    cycle_limit = 120000;
    power_up();
    hot = qid_of(2, 17, 3);
    wrap = qid_of(5, 40, 9);
    fold = qid_of(6, 3, 1);
    deep = qid_of(6, 4, 1);
    hot_slice = 2;
    fold_slice = 6;
    create_queues(one(hot), 1023);
    create_queues(one(wrap), 7);
    create_queues(one(fold), 255);
    cycles(100);

    // hit latency without contention
    be_latency_min = 20;
    be_latency_max = 20;
    for (int trial = 0; trial < 4; trial++) begin
      commands = total_commands;
      send_capsules(hot, 1);
      while (total_commands == commands) cycles(1);
      assert (last_latency <= HIT_LATENCY_MAX)
      else fail($sformatf("hit latency %0d cycles, above %0d", last_latency, HIT_LATENCY_MAX));
      $display("hit latency %0d cycles", last_latency);
      cycles(80);
    end

    // back to back on one queue, where every capsule and post hits
    reg_write(hot_slice, REG_CNT_HITS, 32'd0);
    reg_write(hot_slice, REG_CNT_CAPSULES, 32'd0);
    reg_write(hot_slice, REG_CNT_POSTS, 32'd0);
    be_latency_min = 4;
    be_latency_max = 40;
    cap_pool = one(hot);
    cap_rate = 100;
    start_capsules = total_capsules;
    start_cycle = cycle;
    cycles(1500);
    $display("FIGURE hot_capsules_per_kcycle %0d", (total_capsules - start_capsules) * 1000 / (cycle - start_cycle));
    cap_rate = 0;
    settle(6000);
    reg_read(hot_slice, REG_CNT_HITS, hits);
    reg_read(hot_slice, REG_CNT_POSTS, posts);
    expect_reg(hot_slice, REG_CNT_CAPSULES, 32'(cnt_capsules[hot_slice]), "CNT_CAPSULES");
    if (longint'(hits) != cnt_capsules[hot_slice] + longint'(posts))
      fail($sformatf("CNT_HITS reads %0d for %0d capsules and %0d posts to a cached queue", hits, cnt_capsules[hot_slice], posts));

    // pointer wrap and phase at depth 7
    cap_pool = one(wrap);
    cap_rate = 100;
    cycles(800);
    cap_rate = 0;
    settle(6000);

    // both queues took capsules and posts in consecutive cycles of S3, and their stored
    // contexts must hold every update
    evict_checked(hot);
    evict_checked(wrap);

    // completions fold while the hold is long
    reg_write(fold_slice, REG_MERGE_HOLD, 32'd64);
    reg_write(fold_slice, REG_CNT_POSTS, 32'd0);
    reg_write(fold_slice, REG_CNT_COMPLETIONS, 32'd0);
    reg_write(fold_slice, REG_CNT_REJECTS, 32'd0);
    be_latency_min = 2;
    be_latency_max = 12;
    cap_pool = one(fold);
    cap_rate = 100;
    cycles(800);
    cap_rate = 0;
    settle(6000);
    reg_read(fold_slice, REG_CNT_POSTS, posts);
    reg_read(fold_slice, REG_CNT_COMPLETIONS, completions);
    $display("folding: %0d completions in %0d posts", completions, posts);
    if (longint'(completions) != cnt_completions[fold_slice])
      fail($sformatf("CNT_COMPLETIONS reads %0d, expected %0d", completions, cnt_completions[fold_slice]));
    if (posts * 2 > completions)
      fail($sformatf("only %0d completions folded into %0d posts with MERGE_HOLD 64", completions, posts));

    // no merging with MERGE_EN low
    reg_write(fold_slice, REG_CTRL, 32'd0);
    reg_write(fold_slice, REG_CNT_POSTS, 32'd0);
    reg_write(fold_slice, REG_CNT_COMPLETIONS, 32'd0);
    expect_reg(fold_slice, REG_CNT_POSTS, 32'd0, "CNT_POSTS after clear");
    cap_rate = 100;
    cycles(400);
    cap_rate = 0;
    settle(6000);
    reg_read(fold_slice, REG_CNT_POSTS, posts);
    reg_read(fold_slice, REG_CNT_COMPLETIONS, completions);
    if (posts != completions || longint'(posts) != cnt_entries[fold_slice])
      fail($sformatf("MERGE_EN low: %0d posts for %0d completions and %0d entries", posts, completions, cnt_entries[fold_slice]));

    // an entry waits MERGE_HOLD cycles, unless it is full or the buffer is
    single_entry_latency_task(fold, latency_direct);
    reg_write(fold_slice, REG_CTRL, 32'd1);
    single_entry_latency_task(fold, latency_short);
    reg_write(fold_slice, REG_MERGE_HOLD, 32'd40);
    single_entry_latency_task(fold, latency_long);
    $display("one completion reaches tr_cqe %0d cycles after be_cpl with MERGE_HOLD 64, %0d with 40 and %0d unmerged", latency_short, latency_long, latency_direct);
    if (bound_checked < 3) fail($sformatf("only %0d single posts were judged against the merge hold bound", bound_checked));
    if (latency_long < 40 || latency_short - latency_long < 23 || latency_short - latency_long > 25)
      fail($sformatf("entry latency %0d with MERGE_HOLD 64 and %0d with 40", latency_short, latency_long));
    if (latency_short - latency_direct > 64 + 8)
      fail($sformatf("entry waited %0d cycles longer with MERGE_HOLD 64 than unmerged, more than the hold and 8", latency_short - latency_direct));
    reg_write(fold_slice, REG_MERGE_HOLD, 32'd255);
    for (int set = 0; set < 34; set++) crowd.push_back(qid_of(fold_slice, set, 7));
    create_queues(crowd, 15);
    queue_hold[fold] = 1'b1;
    send_and_dispatch(fold, 4);
    foreach (crowd[index]) begin
      queue_hold[crowd[index]] = 1'b1;
      send_capsules(crowd[index], 1);
    end
    foreach (crowd[index]) wait_dispatched(crowd[index], 1, 2000);
    cycles(20);

    // the fold queue opens an entry before the oldest crowd queue, then fills it and posts at once
    mark = total_entries;
    void'(complete_held_now(fold, 15'd0));
    cycles(4);
    void'(complete_held_now(crowd[0], 15'd0));
    cycles(4);
    for (int index = 0; index < 3; index++) void'(complete_held_now(fold, 15'd0));
    while (total_entries < mark + 4) cycles(1);
    if (last_entry_latency > 60) fail($sformatf("four folded completions posted %0d cycles after the last arrived", last_entry_latency));

    // the rest of the crowd overfills the buffer, and each completion that finds it full posts the oldest entry alone
    mark = total_entries;
    first_posted = -1;
    for (int index = 1; index < crowd.size(); index++) begin
      void'(complete_held_now(crowd[index], 15'd0));
      cycles(4);
      if (first_posted < 0 && total_entries > mark) first_posted = last_entry_qid;
    end
    // forced posts go on until the last completion has an entry, then nothing posts until the hold ends
    posted = -1;
    while (posted != int'(total_entries - mark)) begin
      if (first_posted < 0 && total_entries > mark) first_posted = last_entry_qid;
      posted = int'(total_entries - mark);
      cycles(30);
    end
    if (first_posted != crowd[0])
      fail($sformatf("first post of a full merge buffer was queue %0d, expected the oldest entry, queue %0d", first_posted, crowd[0]));
    // holds may end during the read, so the count is bracketed by the posts seen before and after it
    reg_read(fold_slice, REG_STATUS, status);
    $display("merge buffer holds %0d entries after %0d to %0d posts", status[10:5], posted, total_entries - mark);
    if (status[10:5] < 8 || status[10:5] > 32 || int'(status[10:5]) + posted > crowd.size()
        || int'(status[10:5]) + int'(total_entries - mark) + 2 < crowd.size())
      fail($sformatf("merge buffer holds %0d entries after %0d to %0d of %0d single completions posted", status[10:5], posted, total_entries - mark, crowd.size()));
    foreach (crowd[index]) queue_hold[crowd[index]] = 1'b0;
    queue_hold[fold] = 1'b0;
    settle(6000);
    reg_write(fold_slice, REG_MERGE_HOLD, 32'd64);

    // two completions an entry, then a setting that acts as four
    reg_write(fold_slice, REG_CTRL, 32'd1);
    reg_write(fold_slice, REG_MERGE_FOLD_MAX, 32'd2);
    reg_write(fold_slice, REG_CNT_POSTS, 32'd0);
    cap_rate = 100;
    cycles(400);
    cap_rate = 0;
    settle(6000);
    check_slice_counters(fold_slice);
    reg_write(fold_slice, REG_MERGE_FOLD_MAX, 32'd7);
    expect_reg(fold_slice, REG_MERGE_FOLD_MAX, 32'd7, "MERGE_FOLD_MAX");
    expect_reg(fold_slice, REG_CTRL, 32'd1, "CTRL");
    expect_reg(fold_slice, REG_MERGE_HOLD, 32'd64, "MERGE_HOLD");
    expect_reg(hot_slice, REG_MERGE_HOLD, 32'd16, "MERGE_HOLD");
    cap_rate = 100;
    cycles(400);
    cap_rate = 0;
    settle(6000);

    // a fold limit of 0 acts as 1
    reg_write(fold_slice, REG_MERGE_FOLD_MAX, 32'd0);
    reg_write(fold_slice, REG_CNT_POSTS, 32'd0);
    reg_write(fold_slice, REG_CNT_COMPLETIONS, 32'd0);
    cap_rate = 100;
    cycles(400);
    cap_rate = 0;
    settle(6000);
    reg_read(fold_slice, REG_CNT_POSTS, posts);
    reg_read(fold_slice, REG_CNT_COMPLETIONS, completions);
    if (posts != completions || longint'(posts) != cnt_entries[fold_slice])
      fail($sformatf("MERGE_FOLD_MAX 0: %0d posts for %0d completions and %0d entries", posts, completions, cnt_entries[fold_slice]));

    // the whole slot table of one slice in flight at once
    create_queues(one(deep), 255);
    queue_hold[fold] = 1'b1;
    queue_hold[deep] = 1'b1;
    send_and_dispatch(fold, 200);
    send_and_dispatch(deep, SLOTS - 200);
    queue_hold[fold] = 1'b0;
    queue_hold[deep] = 1'b0;
    void'(release_held(-1, SLOTS, 4));
    settle(6000);
    hot_hit_counter_carry();
    check_slice_counters(hot_slice);
    check_slice_counters(0);
    finish_test();
  endtask

  // misses, installs and replays on cold queues

  task automatic test_cold();
    int set_a[$];
    int set_b[$];
    int first;
    int second;
    int victim;
    int cold;
    int resident[$];
    int burst[$];
    int crowded[$];
    int stray;
    longint mark;
    longint fills;
    cycle_limit = 60000;
    power_up();
    for (int tag = 0; tag < 8; tag++) set_a.push_back(qid_of(3, 9, tag));
    for (int tag = 0; tag < 6; tag++) set_b.push_back(qid_of(6, 100, tag));
    create_queues(set_a, 31);
    create_queues(set_b, 31);
    be_latency_min = 10;
    be_latency_max = 40;
    fab_latency_min = 20;
    fab_latency_max = 40;
    cycles(50);

    // bursts to cold queues expect one fill each
    first = pick_uncached(set_a);
    second = -1;
    foreach (set_a[index])
      if (!fab_cached[set_a[index]] && set_a[index] != first && second < 0) second = set_a[index];
    cold = pick_uncached(set_b);
    burst = {first, first, first, second, second, cold, first, cold, second, first};
    foreach (burst[index]) send_capsules(burst[index], 1);
    settle(4000);

    // two fills to one set in consecutive cycles
    first = pick_uncached(set_a);
    second = -1;
    foreach (set_a[index])
      if (!fab_cached[set_a[index]] && set_a[index] != first && second < 0) second = set_a[index];
    fab_fill_hold[first] = 1'b1;
    fab_fill_hold[second] = 1'b1;
    send_capsules(first, 1);
    send_capsules(second, 1);
    while (!(fab_cached[first] && fab_cached[second])) cycles(1);
    cycles(60);
    fab_fill_hold[first] = 1'b0;
    fab_fill_hold[second] = 1'b0;
    settle(4000);
    fills = total_fills;
    send_capsules(first, 2);
    send_capsules(second, 2);
    settle(4000);
    if (total_fills != fills) fail("a queue installed by back-to-back fills to one set missed again");

    // a capsule for the victim 0 to 11 cycles after the install
    for (int delay = 0; delay < 12; delay++) begin
      cold = pick_uncached(set_a);
      fab_fill_hold[cold] = 1'b1;
      mark = cycle;
      send_capsules(cold, 1);
      while (!fab_cached[cold]) cycles(1);
      if (last_evicted_cycle < mark) begin
        fail("miss in a full set without an eviction");
        victim = pick_cached(set_a);
      end else begin
        victim = last_evicted;
      end
      cycles(5);
      fab_fill_hold[cold] = 1'b0;
      while (!(last_filled == cold && last_filled_cycle > mark)) cycles(1);
      cycles(delay);
      send_capsules(victim, 2);
      send_capsules(cold, 1);
      settle(4000);
    end

    // parked capsules, then new ones 1 to 20 cycles after the install
    cold = pick_uncached(set_b);
    fab_fill_hold[cold] = 1'b1;
    mark = cycle;
    send_capsules(cold, 3);
    while (!fab_cached[cold]) cycles(1);
    cycles(10);
    fab_fill_hold[cold] = 1'b0;
    while (!(last_filled == cold && last_filled_cycle > mark)) cycles(1);
    for (int delay = 1; delay <= 20; delay++)
      cap_script.push_back('{qid: 14'(cold), not_before: 64'(last_filled_cycle + delay)});
    settle(4000);

    // a write to the least recent way while a miss picks its victim
    for (int gap = 0; gap < 6; gap++) begin
      resident.delete();
      foreach (set_a[index])
        if (fab_cached[set_a[index]]) resident.push_back(set_a[index]);
      if (resident.size() != WAYS) fail($sformatf("set holds %0d queues after settling", resident.size()));
      for (int index = 1; index < resident.size(); index++) send_capsules(resident[index], 1);
      settle(2000);
      cold = pick_uncached(set_a);
      send_capsules(resident[0], 1);
      cap_script.push_back('{qid: 14'(cold), not_before: 64'(cycle + 2 + gap)});
      settle(4000);
    end

    // capsules for a queue that was never created leave their way free for the next miss
    stray = qid_of(3, 9, 12);
    if (set_cached[3][9] != WAYS) fail($sformatf("slice 3 set 9 holds %0d queues before the stray capsules", set_cached[3][9]));
    mark = total_evictions;
    fills = total_fills;
    send_capsules(stray, 1);
    cap_script.push_back('{qid: 14'(stray), not_before: 64'(cycle + 6)});

    // dropped capsules leave nothing for the model to wait on, so wait for their fill
    for (int waited = 0; waited < 1000 && (total_fills == fills || fab_outstanding > 0); waited += 4) cycles(4);
    settle(3000);
    if (total_evictions != mark + 1 || total_fills != fills + 1)
      fail($sformatf("stray capsules for queue %0d gave %0d evictions and %0d fills, expected one each", stray, total_evictions - mark, total_fills - fills));
    for (int round = 0; round < 2; round++) begin
      mark = total_evictions;
      fills = total_fills;
      cold = pick_uncached(set_a);
      send_capsules(cold, 1);
      settle(3000);
      if (total_fills != fills + 1) fail($sformatf("capsule for uncached queue %0d gave %0d fills", cold, total_fills - fills));
      if (round == 0 && total_evictions != mark)
        fail($sformatf("miss of queue %0d evicted a queue, although stray capsules had left a way free", cold));
      if (round == 1 && total_evictions != mark + 1)
        fail($sformatf("miss of queue %0d in a full set gave %0d evictions", cold, total_evictions - mark));
    end

    // eight queues of one set at full rate
    for (int tag = 0; tag < 8; tag++) crowded.push_back(qid_of(1, 45, tag));
    create_queues(crowded, 31);
    fab_latency_min = 4;
    fab_latency_max = 16;
    be_latency_min = 4;
    be_latency_max = 30;
    cap_pool = crowded;
    cap_cold_pool = set_a;
    cap_cold_permille = 100;
    cap_rate = 100;
    cycles(2000);
    cap_rate = 0;
    settle(6000);

    // a hit right after all this still meets the latency
    victim = pick_cached(set_b);
    mark = total_commands;
    send_capsules(victim, 1);
    while (total_commands == mark) cycles(1);
    assert (last_latency <= HIT_LATENCY_MAX)
    else fail($sformatf("hit latency %0d cycles, above %0d", last_latency, HIT_LATENCY_MAX));
    settle(2000);
    check_slice_counters(1);
    check_slice_counters(3);
    check_slice_counters(6);
    finish_test();
  endtask

  // a capsule that would be the first one parked on a post's miss entry waits, so that the entry
  // frees while be_cmd is held and later posts of evicted queues still find one
  task automatic park_needs_two_entries();
    int crowd[$];
    int first_set[$];
    int second_set[$];
    int misses[$];
    int first;
    int second;
    int hot;
    int waited;
    logic [31:0] status;
    for (int tag = 0; tag < 5; tag++) begin
      first_set.push_back(qid_of(7, 10, tag));
      second_set.push_back(qid_of(7, 11, tag));
    end
    for (int set = 0; set < 8; set++)
      for (int tag = 0; tag < 5; tag++) crowd.push_back(qid_of(7, 20 + set, tag));
    hot = qid_of(7, 40, 0);
    create_queues({first_set, second_set}, 15);
    create_queues(crowd, 15);
    create_queues(one(hot), 31);
    settle(3000);

    // one command each in flight for two queues, which are then evicted
    first = pick_cached(first_set);
    second = pick_cached(second_set);
    queue_hold[first] = 1'b1;
    queue_hold[second] = 1'b1;
    send_capsules(first, 1);
    send_capsules(second, 1);
    wait_dispatched(first, 1, 2000);
    wait_dispatched(second, 1, 2000);
    for (int round = 0; round < 8 && (fab_cached[first] || fab_cached[second]); round++) begin
      foreach (first_set[index])
        if (!fab_cached[first_set[index]]) send_capsules(first_set[index], 1);
      foreach (second_set[index])
        if (!fab_cached[second_set[index]]) send_capsules(second_set[index], 1);
      settle(3000);
    end
    if (fab_cached[first] || fab_cached[second]) fail($sformatf("queues %0d and %0d stayed cached", first, second));

    // seven capsule misses hold every general miss entry while their fills are withheld
    foreach (crowd[index])
      if (!fab_cached[crowd[index]] && misses.size() < 7) misses.push_back(crowd[index]);
    foreach (misses[index]) begin
      fab_fill_hold[misses[index]] = 1'b1;
      send_capsules(misses[index], 1);
    end
    for (waited = 0; waited < 600 && pick_uncached(misses) >= 0; waited += 4) cycles(4);

    // the first queue's post takes the reserved entry, and a capsule for that queue follows it
    fab_fill_hold[first] = 1'b1;
    queue_hold[first] = 1'b0;
    void'(complete_held_now(first, 15'd0));
    for (waited = 0; waited < 400 && !fab_cached[first]; waited += 2) cycles(2);
    reg_read(7, REG_STATUS, status);
    if (status[4:1] != 4'd8) fail($sformatf("slice 7 holds %0d miss entries, expected 7 misses and a post", status[4:1]));
    send_capsules(first, 1);
    cycles(40);

    // commands held while hits take the command places, then the fills return
    cmd_block = 1'b1;
    send_capsules(hot, 12);
    cycles(100);
    foreach (misses[index]) fab_fill_hold[misses[index]] = 1'b0;
    fab_fill_hold[first] = 1'b0;
    for (waited = 0; waited < 400 && queue_posted[first] == 0; waited += 4) cycles(4);
    if (queue_posted[first] == 0) fail($sformatf("completion of evicted queue %0d did not post while be_cmd was held", first));

    // the second queue's post needs the entry again
    queue_hold[second] = 1'b0;
    void'(complete_held_now(second, 15'd0));
    for (waited = 0; waited < 600 && queue_posted[second] == 0; waited += 4) cycles(4);
    if (queue_posted[second] == 0)
      fail($sformatf("completion of evicted queue %0d did not post while be_cmd was held behind seven capsule misses", second));
    cmd_block = 1'b0;
    settle(4000);
  endtask

  // Eight drains of one slice, every drain place in use, end one at a time while the slice's
  // acknowledgement output is full. Each post that ends a drain must wait for a place.
  task automatic drain_ends_at_full_output();
    int closing[$];
    logic [31:0] status;
    for (int set = 100; set < 108; set++) closing.push_back(qid_of(5, set, 3));
    create_queues(closing, 7);
    foreach (closing[index]) begin
      queue_hold[closing[index]] = 1'b1;
      send_capsules(closing[index], 1);
    end
    foreach (closing[index]) wait_dispatched(closing[index], 1, 2000);
    foreach (closing[index]) admin_push(2, closing[index], 0);
    cycles(150);
    reg_read(5, REG_STATUS, status);
    if (status[14:11] != 4'd8) fail($sformatf("slice 5 STATUS shows %0d draining queues, expected 8", status[14:11]));
    foreach (closing[index]) begin
      ack_block = 1'b1;
      for (int filler = 0; filler < 10; filler++) admin_push(0, qid_of(5, 110 + filler, 0), 0);
      cycles(100);
      queue_hold[closing[index]] = 1'b0;
      void'(release_held(closing[index], 1, 2));
      cycles(100);
      ack_block = 1'b0;
      wait_invalid(closing[index], 3000);
    end
    settle(4000);
    foreach (closing[index]) written_back_check(closing[index]);
  endtask

  // A create replays with one acknowledgement place left in its slice, while the post that ends
  // another queue's drain waits for the same place. The completion behind the post is sent a few
  // cycles more ahead of the create's fill in each trial, so that in some trials the post is held
  // back only by the create's install and replay, and must then find the place taken.
  task automatic drain_create_beside_post();
    int closing;
    int created;
    for (int lead = 15; lead < 25; lead++) begin
      closing = qid_of(6, 45 + lead, 0);
      created = qid_of(6, 85 + lead, 1);
      create_queues(one(closing), 7);
      queue_hold[closing] = 1'b1;
      send_and_dispatch(closing, 1);
      admin_push(2, closing, 0);
      cycles(60);

      // five acknowledgements fill the places between slice and port, and the sixth waits in the slice
      ack_block = 1'b1;
      for (int filler = 0; filler < 6; filler++) admin_push(0, qid_of(6, 120 + filler, 0), 0);
      cycles(80);
      fab_fill_hold[created] = 1'b1;
      admin_push(1, created, 7);
      for (int waited = 0; waited < 400 && !fab_cached[created]; waited += 4) cycles(4);
      cycles(fab_latency_max + 10);

      void'(complete_held_now(closing, 15'd0));
      queue_hold[closing] = 1'b0;
      cycles(lead);
      fab_fill_hold[created] = 1'b0;
      cycles(100);
      ack_block = 1'b0;
      wait_invalid(closing, 2000);
      for (int waited = 0; waited < 2000 && !queue_open[created]; waited += 4) cycles(4);
      if (!queue_open[created]) fail($sformatf("create of queue %0d not acknowledged", created));
      settle(3000);
    end
  endtask

  // Two queues of an idle slice are deleted back to back, each with a command outstanding, so
  // that the second delete is the next operation after the first. Each drain needs a place of its own.
  task automatic drain_two_in_idle_slice();
    int pair[$];
    logic [31:0] status;
    for (int slice = 0; slice < SLICES; slice++) begin
      pair = '{qid_of(slice, 126, 6), qid_of(slice, 127, 6)};
      create_queues(pair, 7);
      foreach (pair[index]) begin
        queue_hold[pair[index]] = 1'b1;
        send_and_dispatch(pair[index], 1);
      end
      cycles(60);
      foreach (pair[index]) admin_push(2, pair[index], 0);
      cycles(60);
      reg_read(slice, REG_STATUS, status);
      if (status[14:11] != 4'd2) fail($sformatf("slice %0d STATUS shows %0d draining queues, expected 2", slice, status[14:11]));
      foreach (pair[index]) begin
        queue_hold[pair[index]] = 1'b0;
        void'(release_held(pair[index], 1, 4));
      end
      foreach (pair[index]) wait_invalid(pair[index], 2000);
      settle(3000);
    end
  endtask

  // deletes under load

  task automatic test_drain();
    int draining[$];
    int storm;
    int pool[$];
    int fresh[$];
    int waiting;
    int ninth[$];
    int crowd[$];
    int every[$];
    int closing;
    int first;
    int second;
    longint mark;
    logic [31:0] status;
    cycle_limit = 80000;
    power_up();
    for (int tag = 0; tag < 4; tag++) draining.push_back(qid_of(5, 20, tag));
    storm = qid_of(5, 20, 4);
    for (int slice = 0; slice < SLICES; slice++) begin
      pool.push_back(qid_of(slice, 90, 0));
      pool.push_back(qid_of(slice, 91, 1));
    end
    create_queues(draining, 15);
    create_queues(one(storm), 63);
    create_queues(pool, 31);
    cycles(50);

    // four deletes in one set, then a storm to a fifth queue
    foreach (draining[index]) begin
      queue_hold[draining[index]] = 1'b1;
      send_capsules(draining[index], 2);
    end
    foreach (draining[index]) wait_dispatched(draining[index], 2, 2000);
    foreach (draining[index]) admin_push(2, draining[index], 0);
    cycles(80);
    reg_read(5, REG_STATUS, status);
    if (status[14:11] != 4'd4) fail($sformatf("slice 5 STATUS shows %0d draining queues, expected 4", status[14:11]));
    be_latency_min = 4;
    be_latency_max = 20;
    cap_pool = one(storm);
    cap_rate = 100;
    cycles(400);
    if (queue_dispatched[storm] < 80)
      fail($sformatf("queue %0d dispatched only %0d commands while its set drained", storm, queue_dispatched[storm]));
    foreach (draining[index]) begin
      queue_hold[draining[index]] = 1'b0;
      void'(release_held(draining[index], 2, 10));
      cycles(50);
    end
    foreach (draining[index]) wait_invalid(draining[index], 4000);
    cap_rate = 0;
    settle(6000);

    // a post for an evicted queue drains while capsule misses hold every general miss entry
    for (int tag = 0; tag < 5; tag++) crowd.push_back(qid_of(2, 70, tag));
    create_queues(crowd, 15);
    waiting = crowd[0];
    queue_hold[waiting] = 1'b1;
    send_capsules(waiting, 1);
    wait_dispatched(waiting, 1, 2000);
    for (int round = 0; round < 8 && fab_cached[waiting]; round++) begin
      for (int index = 1; index < crowd.size(); index++)
        if (!fab_cached[crowd[index]]) send_capsules(crowd[index], 1);
      settle(3000);
    end
    if (fab_cached[waiting]) fail($sformatf("queue %0d stayed cached", waiting));
    closing = qid_of(2, 71, 0);
    create_queues(one(closing), 15);
    queue_hold[closing] = 1'b1;
    send_capsules(closing, 1);
    wait_dispatched(closing, 1, 2000);
    admin_push(2, closing, 0);
    for (int index = 0; index < 10; index++) begin
      fab_fill_hold[qid_of(2, 80 + index, 5)] = 1'b1;
      send_capsules(qid_of(2, 80 + index, 5), 1);
    end
    cycles(150);
    fab_fill_hold[qid_of(2, 95, 3)] = 1'b1;
    admin_push(1, qid_of(2, 95, 3), 31);
    cycles(30);
    queue_hold[waiting] = 1'b0;
    void'(release_held(waiting, 1, 2));
    for (int waited = 0; waited < 800 && queue_posted[waiting] == 0; waited += 4) cycles(4);
    if (queue_posted[waiting] == 0) fail($sformatf("completion of evicted queue %0d did not post while fills for capsules were withheld", waiting));
    for (int index = 0; index < 10; index++) fab_fill_hold[qid_of(2, 80 + index, 5)] = 1'b0;
    fab_fill_hold[qid_of(2, 95, 3)] = 1'b0;
    queue_hold[closing] = 1'b0;
    void'(release_held(closing, 1, 2));
    wait_invalid(closing, 3000);
    settle(4000);

    park_needs_two_entries();

    // a delete and an install in one set a few cycles apart
    for (int offset = -6; offset <= 6; offset++) begin
      crowd.delete();
      for (int tag = 0; tag < 6; tag++) crowd.push_back(qid_of(3, 100 + offset + 6, tag));
      create_queues(crowd, 15);
      settle(3000);
      first = pick_cached(crowd);
      second = pick_uncached(crowd);
      fab_fill_hold[second] = 1'b1;
      send_capsules(second, 1);
      while (!fab_cached[second]) cycles(1);
      cycles(60);
      if (offset < 0) begin
        fab_fill_hold[second] = 1'b0;
        admin_push(2, first, 0, -offset);
      end else begin
        admin_push(2, first, 0);
        cycles(offset);
        fab_fill_hold[second] = 1'b0;
      end
      wait_invalid(first, 3000);
      settle(3000);
      foreach (crowd[index]) if (crowd[index] != first) send_capsules(crowd[index], 2);
      settle(4000);
    end

    // create, delete and drain in mid-traffic
    be_latency_min = 8;
    be_latency_max = 64;
    cap_pool = pool;
    cap_rate = 60;
    for (int index = 0; index < 4; index++) fresh.push_back(qid_of(index * 2, 77, 2 + index));
    create_queues(fresh, 63);
    foreach (fresh[index]) cap_pool.push_back(fresh[index]);
    cycles(300);
    cap_pool = pool;
    cycles(20);
    foreach (fresh[index]) wait_dispatched(fresh[index], queue_expect_high[fresh[index]], 2000);
    foreach (fresh[index]) admin_push(2, fresh[index], 0);
    foreach (fresh[index]) wait_invalid(fresh[index], 4000);
    foreach (fresh[index]) send_capsules(fresh[index], 1);
    cycles(100);
    create_queues(fresh, 15);
    foreach (fresh[index]) cap_pool.push_back(fresh[index]);
    cycles(300);

    // a delete in every slice within a few cycles, with every queue posting and tr_cqe ready at random
    for (int slice = 0; slice < SLICES; slice++) every.push_back(qid_of(slice, 78, 1));
    create_queues(every, 31);
    foreach (every[index]) cap_pool.push_back(every[index]);
    cqe_ready_percent = 50;
    cycles(300);
    cap_pool = pool;
    foreach (fresh[index]) cap_pool.push_back(fresh[index]);
    cycles(20);
    foreach (every[index]) wait_dispatched(every[index], queue_expect_high[every[index]], 2000);
    foreach (every[index]) admin_push(2, every[index], 0);
    foreach (every[index]) wait_invalid(every[index], 4000);
    cqe_ready_percent = 100;
    cycles(100);

    // acknowledgement statuses
    admin_push(1, pool[3], 31);
    admin_push(2, qid_of(4, 2, 15), 0);
    admin_push(0, pool[5], 0);
    admin_push(3, pool[6], 0);
    waiting = qid_of(1, 33, 6);
    create_queues(one(waiting), 31);
    queue_hold[waiting] = 1'b1;
    send_capsules(waiting, 1);
    wait_dispatched(waiting, 1, 2000);
    admin_push(2, waiting, 0);
    admin_push(2, waiting, 0);
    admin_push(1, waiting, 9);
    admin_push(1, pool[2], 31);
    cycles(200);
    for (int index = 0; index < ack_expect[slice_of(14'(waiting))].size(); index++)
      if (!ack_expect[slice_of(14'(waiting))][index].deferred)
        fail($sformatf("event %h not acknowledged while queue %0d drains", ack_expect[slice_of(14'(waiting))][index].data, waiting));
    queue_hold[waiting] = 1'b0;
    void'(release_held(waiting, 1, 4));
    wait_invalid(waiting, 2000);
    create_queues(one(waiting), 9);
    cap_pool.push_back(waiting);
    cycles(300);
    cap_rate = 0;
    settle(6000);

    // a delete around the arrival of its queue's last completions
    for (int offset = -4; offset <= 4; offset++) begin
      closing = qid_of(6, 50 + offset + 4, 1);
      create_queues(one(closing), 15);
      queue_hold[closing] = 1'b1;
      send_capsules(closing, 3);
      wait_dispatched(closing, 3, 2000);
      cycles(20);
      if (offset < 0) begin
        void'(release_held(closing, 3, 0));
        cycles(-offset);
        admin_push(2, closing, 0);
      end else begin
        admin_push(2, closing, 0);
        cycles(offset);
        void'(release_held(closing, 3, 0));
      end
      queue_hold[closing] = 1'b0;
      wait_invalid(closing, 2000);
    end
    settle(4000);

    // a delete posts its queue's open entry without waiting for MERGE_HOLD
    reg_write(6, REG_MERGE_HOLD, 32'd255);
    closing = qid_of(6, 70, 2);
    create_queues(one(closing), 15);
    queue_hold[closing] = 1'b1;
    send_and_dispatch(closing, 2);
    cycles(20);
    void'(complete_held_now(closing, 15'd0));
    void'(complete_held_now(closing, 15'd0));
    queue_hold[closing] = 1'b0;
    cycles(30);
    mark = cycle;
    admin_push(2, closing, 0);
    wait_invalid(closing, 2000);
    if (cycle - mark > 150) fail($sformatf("delete of queue %0d with an open merge entry acknowledged after %0d cycles", closing, cycle - mark));
    reg_write(6, REG_MERGE_HOLD, 32'd16);
    settle(3000);

    // a ninth delete waits for a drain to end
    for (int index = 0; index < 9; index++) ninth.push_back(qid_of(4, 60 + index, 0));
    create_queues(ninth, 7);
    foreach (ninth[index]) begin
      queue_hold[ninth[index]] = 1'b1;
      send_capsules(ninth[index], 1);
    end
    foreach (ninth[index]) wait_dispatched(ninth[index], 1, 2000);
    foreach (ninth[index]) admin_push(2, ninth[index], 0);
    cycles(150);
    reg_read(4, REG_STATUS, status);
    if (status[14:11] != 4'd8) fail($sformatf("slice 4 STATUS shows %0d draining queues, expected 8", status[14:11]));
    // the drains end while tr_cqe is held, so their acknowledgements wait in the slice
    cqe_block = 1'b1;
    foreach (ninth[index]) begin
      queue_hold[ninth[index]] = 1'b0;
      void'(release_held(ninth[index], 1, 4));
      cycles(30);
    end
    cycles(100);
    cqe_block = 1'b0;
    foreach (ninth[index]) wait_invalid(ninth[index], 4000);
    settle(6000);
    drain_ends_at_full_output();
    drain_create_beside_post();
    drain_two_in_idle_slice();
    check_slice_counters(4);
    check_slice_counters(5);
    finish_test();
  endtask

  // one reject each for four queues of one slice, then a hit in that slice
  task automatic errors_reject_places();
    int quartet[$];
    for (int set = 20; set < 24; set++) quartet.push_back(qid_of(4, set, 3));
    create_queues(quartet, 1);
    foreach (quartet[index]) begin
      queue_hold[quartet[index]] = 1'b1;
      send_and_dispatch(quartet[index], 1);
    end
    foreach (quartet[index]) send_capsules(quartet[index], 1);
    foreach (quartet[index]) wait_rejected(quartet[index], 1, 400);
    foreach (quartet[index]) begin
      queue_hold[quartet[index]] = 1'b0;
      void'(release_held(quartet[index], 1, 2));
    end
    settle(3000);

    // a hit in the same slice afterwards
    send_and_dispatch(quartet[0], 1);
    settle(2000);
  endtask

  // A draining queue's completion posts while a reject of the queue still waits in a later entry,
  // beside rejects of three other queues. The drain must end only with the reject's post.
  task automatic errors_reject_behind_post();
    int holders[$];
    int closing;
    for (int set = 40; set < 43; set++) holders.push_back(qid_of(0, set, 5));
    closing = qid_of(0, 43, 5);
    create_queues(holders, 1);
    create_queues(one(closing), 3);
    reg_write(0, REG_MERGE_HOLD, 32'd255);
    foreach (holders[index]) begin
      queue_hold[holders[index]] = 1'b1;
      send_and_dispatch(holders[index], 1);
    end
    queue_hold[closing] = 1'b1;
    send_and_dispatch(closing, 1);
    admin_push(2, closing, 0);
    cycles(60);

    // acknowledgements held until the slice's output is full, so the post that could end the drain waits
    ack_block = 1'b1;
    for (int index = 0; index < 12; index++) admin_push(0, qid_of(0, 50 + index, 0), 0);
    cycles(100);
    void'(complete_held_now(closing, 15'd0));
    cycles(300);

    // the completion's entry is sealed by now, so the rejects open entries of their own
    foreach (holders[index]) send_capsules(holders[index], 1);
    cycles(20);
    send_capsules(closing, 1);
    cycles(40);
    ack_block = 1'b0;
    wait_invalid(closing, 3000);
    foreach (holders[index]) begin
      queue_hold[holders[index]] = 1'b0;
      void'(release_held(holders[index], 1, 2));
    end
    settle(4000);
    reg_write(0, REG_MERGE_HOLD, 32'd16);
    if (queue_rejected[closing] != 1) fail($sformatf("draining queue %0d posted %0d rejects, expected 1", closing, queue_rejected[closing]));
    written_back_check(closing);
  endtask

  // Entries held at tr_cqe fill the merge buffer with rejects of three full queues, and the
  // capsules behind them wait. A completion of a fourth full queue arrives, then capsules of that
  // queue, at least two of which reject. Once tr_cqe is released, the completion must not wait
  // behind the later rejects of its own queue. Four queues is as many as the slice tracks with
  // rejects still to post.
  task automatic errors_reject_order();
    int flood[$];
    int mixed;
    for (int set = 80; set < 83; set++) flood.push_back(qid_of(6, set, 2));
    mixed = qid_of(6, 86, 2);
    create_queues(flood, 1);
    create_queues(one(mixed), 2);
    reg_write(6, REG_MERGE_HOLD, 32'd40);
    queue_hold[mixed] = 1'b1;
    send_and_dispatch(mixed, 2);
    foreach (flood[index]) begin
      queue_hold[flood[index]] = 1'b1;
      send_and_dispatch(flood[index], 1);
    end
    cqe_block = 1'b1;
    for (int index = 0; index < 48; index++) send_capsules(flood[index % 3], 1);
    cycles(300);
    void'(complete_held_now(mixed, 15'd0));
    cycles(20);
    send_capsules(mixed, 3);
    for (int index = 0; index < 12; index++) send_capsules(flood[index % 3], 1);
    cycles(100);
    cqe_block = 1'b0;
    while (cap_script.size() > 0) cycles(8);
    cycles(200);
    foreach (flood[index]) queue_hold[flood[index]] = 1'b0;
    queue_hold[mixed] = 1'b0;
    void'(release_held(-1, 1 << 30, 2));
    settle(6000);
    reg_write(6, REG_MERGE_HOLD, 32'd16);
    if (queue_rejected[mixed] < 2)
      fail($sformatf("queue %0d posted %0d rejects for three capsules with one place free", mixed, queue_rejected[mixed]));
  endtask

  // rejects, error completions and dropped completions and fills

  task automatic test_errors();
    int full;
    int closing;
    int behind;
    int select;
    int never;
    int pool[$];
    int holder;
    int flood[$];
    longint mark;
    job_t job;
    logic [127:0] word;
    cycle_limit = 80000;
    power_up();
    full = qid_of(1, 11, 2);
    closing = qid_of(2, 12, 3);
    behind = qid_of(3, 13, 4);
    select = qid_of(4, 14, 5);
    never = qid_of(6, 15, 6);
    holder = qid_of(7, 16, 7);
    for (int slice = 0; slice < SLICES; slice++) pool.push_back(qid_of(slice, 100, 1));
    create_queues(one(full), 3);
    create_queues(one(closing), 7);
    create_queues(one(behind), 2);
    create_queues(one(select), 63);
    create_queues(one(holder), 15);
    create_queues(pool, 31);
    cycles(50);

    // full SQ
    queue_hold[full] = 1'b1;
    send_capsules(full, 3);
    wait_dispatched(full, 3, 2000);
    send_capsules(full, 2);
    cycles(100);
    if (queue_rejected[full] != 2) fail($sformatf("queue %0d: %0d rejects for two capsules to a full SQ", full, queue_rejected[full]));
    queue_hold[full] = 1'b0;
    void'(release_held(full, 3, 5));
    settle(3000);

    // DRAINING queue, then the same queue INVALID
    queue_hold[closing] = 1'b1;
    send_capsules(closing, 1);
    wait_dispatched(closing, 1, 2000);
    admin_push(2, closing, 0);
    cycles(50);
    send_capsules(closing, 2);
    cycles(100);
    if (queue_rejected[closing] != 2) fail($sformatf("queue %0d: %0d rejects for two capsules while draining", closing, queue_rejected[closing]));
    queue_hold[closing] = 1'b0;
    void'(release_held(closing, 1, 5));
    wait_invalid(closing, 2000);
    send_capsules(closing, 1);
    send_capsules(never, 3);
    settle(3000);

    // error completions fold with successes
    for (int slice = 0; slice < SLICES; slice++) reg_write(slice, REG_MERGE_HOLD, 32'd40);
    be_error_percent = 40;
    be_latency_min = 2;
    be_latency_max = 30;
    cap_pool = pool;
    cap_rate = 100;
    cycles(600);
    cap_rate = 0;
    settle(4000);
    be_error_percent = 5;
    for (int slice = 0; slice < SLICES; slice++) reg_write(slice, REG_MERGE_HOLD, 32'd16);

    // completions for free slots, the wrong generation and twice for one command
    queue_hold[holder] = 1'b1;
    send_capsules(holder, 2);
    wait_dispatched(holder, 2, 2000);
    cycles(20);
    job = held_job(holder);
    word = completion_word(job);
    word[11] = ~word[11];
    be_script.push_back(word);
    job.tag[7:0] = job.tag[7:0] + 8'd97;
    if (slot_busy[job.tag[10:8]][job.tag[7:0]]) job.tag[7:0] = job.tag[7:0] + 8'd31;
    be_script.push_back(completion_word(job));
    cycles(60);
    job = held_job(holder);
    queue_hold[holder] = 1'b0;
    void'(release_held(holder, 2, 2));
    settle(3000);
    be_script.push_back(completion_word(job));
    cycles(60);

    // fills nobody asked for
    word = {store[pool[2]], 14'(pool[2]), 2'd1};
    fab_script.push_back(word);
    cnt_dropped[slice_of(14'(pool[2]))]++;
    word = {store[pool[3]], 14'(pool[3]), 2'd2};
    fab_script.push_back(word);
    cnt_dropped[slice_of(14'(pool[3]))]++;
    word = {112'd0, 14'(never), 2'd0};
    fab_script.push_back(word);
    cnt_dropped[slice_of(14'(never))]++;
    word = {store[pool[4]], 14'(pool[4]), 2'd3};
    fab_script.push_back(word);
    cnt_dropped[slice_of(14'(pool[4]))]++;
    settle(3000);

    // a reject behind a completion that waits in the merge buffer
    reg_write(3, REG_MERGE_HOLD, 32'd100);
    queue_hold[behind] = 1'b1;
    send_capsules(behind, 2);
    wait_dispatched(behind, 2, 2000);
    void'(complete_held_now(behind, 15'd0));
    cycles(12);
    send_capsules(behind, 1);
    cycles(200);
    if (queue_rejected[behind] != 1) fail($sformatf("queue %0d: %0d rejects for a capsule while its completion was held in the merge buffer", behind, queue_rejected[behind]));
    queue_hold[behind] = 1'b0;
    void'(release_held(behind, 1, 2));
    settle(3000);
    reg_write(3, REG_MERGE_HOLD, 32'd16);

    // rejects from six full queues of one slice at once, beside two queues that dispatch
    for (int tag = 0; tag < 6; tag++) flood.push_back(qid_of(5, 60 + tag, 2));
    create_queues(flood, 1);
    create_queues(one(qid_of(5, 66, 2)), 63);
    create_queues(one(qid_of(5, 67, 2)), 63);
    reg_write(5, REG_MERGE_HOLD, 32'd40);
    foreach (flood[index]) begin
      queue_hold[flood[index]] = 1'b1;
      send_capsules(flood[index], 1);
    end
    foreach (flood[index]) wait_dispatched(flood[index], 1, 2000);
    for (int index = 0; index < 240; index++)
      send_capsules(index % 4 == 3 ? qid_of(5, 66 + (index / 4) % 2, 2) : flood[index % 6], 1);
    while (cap_script.size() > 0) cycles(8);
    cycles(200);
    foreach (flood[index]) queue_hold[flood[index]] = 1'b0;
    void'(release_held(-1, 1 << 30, 2));
    settle(6000);
    reg_write(5, REG_MERGE_HOLD, 32'd16);

    // an error completion around the cycle its queue's entry is chosen to post
    queue_hold[select] = 1'b1;
    for (int offset = -3; offset <= 4; offset++) begin
      send_and_dispatch(select, 3);
      void'(complete_held_now(select, 15'd0));
      cycles(16 + offset);
      void'(complete_held_now(select, 15'h0281));
      cycles(1);
      void'(complete_held_now(select, 15'd0));
      cycles(80);
    end
    queue_hold[select] = 1'b0;
    settle(3000);

    // every slice still dispatches at full rate after its rejects have posted
    foreach (flood[index]) cap_pool.push_back(flood[index]);
    cap_pool.push_back(qid_of(5, 66, 2));
    cap_pool.push_back(qid_of(5, 67, 2));
    mark = total_commands;
    cap_rate = 100;
    cycles(600);
    cap_rate = 0;
    if (total_commands - mark < 300) fail($sformatf("only %0d commands in 600 cycles after the rejects", total_commands - mark));
    settle(4000);

    errors_reject_places();
    errors_reject_behind_post();
    errors_reject_order();

    // an idle queue deleted in every slice
    foreach (pool[index]) admin_push(2, pool[index], 0);
    foreach (pool[index]) wait_invalid(pool[index], 2000);
    settle(2000);
    for (int slice = 0; slice < SLICES; slice++) check_slice_counters(slice);
    finish_test();
  endtask

  // each output held in turn, and the fewest fabric credits

  // creates of idle queues that exist, spread over a window, so that acknowledgements keep coming
  function automatic void admin_trickle(int list[$], int count, int gap);
    for (int index = 0; index < count; index++) admin_push(1, list[index % list.size()], 31, index * gap);
  endfunction

  function automatic int acks_waiting();
    int count;
    count = 0;
    for (int slice = 0; slice < SLICES; slice++) count += ack_expect[slice].size();
    return count;
  endfunction

  task automatic hold_and_count(input int length, output longint commands, output longint entries, output longint acks);
    cycles(length / 2);
    commands = total_commands;
    entries = total_entries;
    acks = total_acks;
    cycles(length - length / 2);
    commands = total_commands - commands;
    entries = total_entries - entries;
    acks = total_acks - acks;
  endtask

  task automatic test_backpressure();
    int pool[$];
    int full[$];
    int extra[$];
    int quiet[$];
    int late[$];
    longint mark;
    longint commands;
    longint entries;
    longint acks;
    cycle_limit = 120000;
    fab_places = 1;
    fab_window = 1;
    power_up();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int tag = 0; tag < 6; tag++) pool.push_back(qid_of(slice, 30 + slice, tag));
      full.push_back(qid_of(slice, 40 + slice, 1));
      quiet.push_back(qid_of(slice, 120, 2));
    end
    fab_latency_min = 4;
    fab_latency_max = 12;
    create_queues(pool, 31);
    create_queues(full, 2);
    create_queues(quiet, 31);

    // one credit on each fabric channel
    be_latency_min = 8;
    be_latency_max = 80;
    cap_pool = pool;
    cap_rate = 60;
    mark = total_commands;
    cycles(1500);
    if (total_commands - mark < 150) fail($sformatf("only %0d commands in 1500 cycles with one fabric credit", total_commands - mark));
    cap_rate = 0;
    settle(6000);
    fab_extra_credits = 7;
    fab_window = FILL_CREDITS;
    cycles(20);

    // full queues keep rejects coming, and long backend latencies keep completions coming
    foreach (full[index]) queue_hold[full[index]] = 1'b1;
    foreach (full[index]) send_capsules(full[index], 2);
    foreach (full[index]) wait_dispatched(full[index], 2, 2000);
    cap_cold_pool = full;
    cap_cold_permille = 50;
    be_latency_min = 64;
    be_latency_max = 400;
    cap_rate = 100;
    cycles(300);

    // completion queue entries held: commands go on while reject places last
    // creates may wait for parked places that stalled replays hold, so acknowledgements are not counted here
    cqe_block = 1'b1;
    admin_trickle(quiet, 60, 10);
    mark = total_commands;
    hold_and_count(600, commands, entries, acks);
    if (total_commands - mark < 100) fail($sformatf("only %0d commands while tr_cqe was held", total_commands - mark));
    cqe_block = 1'b0;
    cycles(400);

    // commands held: posts have their own miss entry and parked places, so entries go on
    cmd_block = 1'b1;
    admin_trickle(quiet, 60, 10);
    hold_and_count(600, commands, entries, acks);
    if (entries < 30) fail($sformatf("only %0d entries in the second half of a be_cmd hold", entries));
    cmd_block = 1'b0;
    cycles(400);

    // acknowledgements held: commands and entries go on
    for (int slice = 0; slice < SLICES; slice++) extra.push_back(qid_of(slice, 110, 3));
    for (int set = 111; set < 117; set++) extra.push_back(qid_of(3, set, 3));
    ack_block = 1'b1;
    foreach (extra[index]) admin_push(1, extra[index], 31);
    for (int round = 0; round < 4; round++) foreach (quiet[index]) admin_push(1, quiet[index], 31);
    admin_trickle(quiet, 30, 10);
    hold_and_count(600, commands, entries, acks);
    if (commands < 100 || entries < 50)
      fail($sformatf("%0d commands and %0d entries in the second half of an adm_ack hold", commands, entries));
    ack_block = 1'b0;
    while (!all_open(extra)) cycles(8);

    // fabric credits held back: hits, entries and acknowledgements of cached queues go on
    cap_rate = 0;
    foreach (full[index]) queue_hold[full[index]] = 1'b0;
    void'(release_held(-1, 1 << 30, 8));
    be_latency_min = 8;
    be_latency_max = 200;
    settle(8000);
    cap_pool = quiet;
    cap_cold_pool.delete();
    cap_rate = 100;
    cycles(100);

    // misses that no other traffic waits behind fill the request output
    fab_credit_hold = 1'b1;
    for (int set = 121; set < 124; set++)
      for (int slice = 0; slice < SLICES; slice++) send_capsules(qid_of(slice, set, 0), 1);
    foreach (pool[index])
      if (!fab_cached[pool[index]] && queue_state[pool[index]] == STATE_ACTIVE) send_capsules(pool[index], 1);
    admin_trickle(quiet, 60, 10);
    hold_and_count(600, commands, entries, acks);
    if (commands < 100 || entries < 30 || acks < 10)
      fail($sformatf("%0d commands, %0d entries and %0d acknowledgements in the second half of a fabric credit hold", commands, entries, acks));
    fab_credit_hold = 1'b0;
    cap_pool = pool;
    foreach (extra[index]) cap_pool.push_back(extra[index]);
    cap_cold_pool = full;
    cycles(200);

    // tr_cqe held for 5,000 cycles under admin traffic to several slices: deletes wait, the admin
    // port may stall for every slice, and every event is acknowledged once tr_cqe is released
    // The queues to delete leave the capsule pool first, and every capsule taken for them is
    // dispatched, because a capsule that meets its queue's delete may be rejected or dropped.
    for (int slice = 0; slice < SLICES; slice += 2) late.push_back(qid_of(slice, 125, 1));
    cap_pool = pool;
    for (int slice = 1; slice < SLICES; slice += 2) cap_pool.push_back(extra[slice]);
    cycles(20);
    for (int slice = 0; slice < SLICES; slice += 2) wait_dispatched(extra[slice], queue_expect_high[extra[slice]], 2000);
    cqe_block = 1'b1;
    for (int slice = 0; slice < SLICES; slice += 2) admin_push(2, extra[slice], 0);
    admin_trickle(late, 40, 100);
    mark = total_acks;
    cycles(5000);
    cqe_block = 1'b0;
    $display("tr_cqe held 5000 cycles: %0d acknowledgements, %0d events not taken and %0d not acknowledged at release",
             total_acks - mark, adm_script.size(), acks_waiting());
    for (int waited = 0; waited < 6000 && (acks_waiting() > 0 || adm_script.size() > 0); waited += 8) cycles(8);
    if (acks_waiting() > 0 || adm_script.size() > 0)
      fail($sformatf("%0d events not taken and %0d not acknowledged after a long tr_cqe hold", adm_script.size(), acks_waiting()));

    // all outputs ready half the time
    cqe_ready_percent = 50;
    cmd_ready_percent = 50;
    ack_ready_percent = 50;
    cycles(1000);
    cap_rate = 0;
    cqe_ready_percent = 100;
    cmd_ready_percent = 100;
    ack_ready_percent = 100;
    settle(8000);
    check_top_registers();
    finish_test();
  endtask

  // a core reset alone in mid-traffic

  task automatic test_core_reset();
    int pool[$];
    int cold[$];
    int doomed;
    int first;
    int poster;
    int waiting;
    bit error;
    logic [31:0] data;
    cycle_limit = 60000;
    power_up();
    stale_records_after_reset();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int tag = 0; tag < 4; tag++) pool.push_back(qid_of(slice, 50 + slice, tag));
      for (int tag = 4; tag < 6; tag++) cold.push_back(qid_of(slice, 50 + slice, tag));
    end
    create_queues({pool, cold}, 31);
    poster = qid_of(2, 58, 6);
    waiting = qid_of(2, 59, 6);
    create_queues({poster, waiting}, 15);
    queue_hold[poster] = 1'b1;
    send_and_dispatch(poster, 2);
    cap_pool = pool;
    cap_cold_pool = cold;
    cap_cold_permille = 200;
    cap_rate = 100;
    cycles(800);
    be_hold_all = 1'b1;
    cycles(100);

    // outputs held, so that the port and merge registers are full when the reset comes
    cqe_block = 1'b1;
    cmd_block = 1'b1;
    ack_block = 1'b1;
    admin_push(1, pool[2], 31);
    admin_push(1, pool[7], 31);
    cycles(50);

    // a delete's acknowledgement waits in its slice for the entries held at tr_cqe
    void'(release_held(poster, 2, 0));
    queue_hold[poster] = 1'b0;
    cycles(60);
    admin_push(2, waiting, 0);
    cycles(30);

    // a queue whose stored context has nothing in flight can be deleted after the reset
    doomed = -1;
    first = -1;
    foreach (pool[index])
      if (store[pool[index]].state == STATE_ACTIVE && store[pool[index]].inflight == 16'd0 && doomed < 0) doomed = pool[index];
    foreach (cold[index])
      if (store[cold[index]].state == STATE_ACTIVE && store[cold[index]].inflight == 16'd0 && doomed < 0) doomed = cold[index];
    if (doomed < 0) doomed = pool[0];
    foreach (cold[index])
      if (store[cold[index]].state == STATE_ACTIVE && cold[index] != doomed && first < 0) first = cold[index];
    if (first < 0) first = pool[1];
    $display("reset with %0d commands held in the backend; queue %0d is deleted and queue %0d takes the first capsule", be_held.size(), doomed, first);

    cap_rate = 0;
    ring_start(2'd1, 7, REG_CNT_CAPSULES, 32'd0);

    // tr_cqe_ready is high as core_rst_n falls, so the port register empties behind the closed gate
    #(core_period * 0.5);
    if (!tr_cqe_valid) fail("no entry waits at tr_cqe before the core reset");
    cqe_block = 1'b0;
    cycles(1);
    fork
      core_reset(200);
      begin
        cycles(12);
        cqe_block = 1'b0;
        cmd_block = 1'b0;
        ack_block = 1'b0;
        be_hold_all = 1'b0;
        void'(release_held(-1, 1 << 30, 0));
        cap_script.push_back('{qid: 14'(first), not_before: 64'd0});
        admin_push(2, doomed, 0);
        ring_finish(2'd1, 32'd0, error, data);
        if (!error) fail("register read cut by a core reset was not answered with an error");
        ring_access(2'd1, TOP_TARGET, TOP_ID, 32'd0, error, data);
        if (!error) fail("register read during a core reset was not answered with an error");
      end
    join

    // the ring is answered with errors during the walk
    ring_access(2'd1, 3, REG_STATUS, 32'd0, error, data);
    if (!error) fail("register read during the reset walk was not answered with an error");
    else if (data !== 32'd0) fail($sformatf("error response during the reset walk carries %h", data));
    wait_core_ready();
    wait_invalid(doomed, 4000);

    // stale completions are dropped and fresh traffic runs
    settle(6000);
    create_queues({pool, cold}, 31);
    cap_rate = 100;
    cycles(800);
    cap_rate = 0;
    settle(6000);
    check_slice_counters(1);
    check_slice_counters(6);
    cut_accesses();
    finish_test();
  endtask

  // Queues of slice 3 rest in the store with records that a core reset makes stale: two are
  // ACTIVE, one with a command in flight and one with its SQ full, and two are DRAINING with a
  // command in flight.
  task automatic stale_records_before_reset(input int stale[$]);
    int mates[$];
    for (int tag = 4; tag < 8; tag++) mates.push_back(qid_of(3, 70, tag));
    create_queues(stale, 4);
    foreach (stale[index]) queue_hold[stale[index]] = 1'b1;
    send_and_dispatch(stale[0], 1);
    send_and_dispatch(stale[1], 4);
    send_and_dispatch(stale[2], 1);
    send_and_dispatch(stale[3], 1);
    admin_push(2, stale[2], 0);
    admin_push(2, stale[3], 0);
    cycles(60);
    create_queues(mates, 4);
    foreach (stale[index])
      if (fab_cached[stale[index]]) fail($sformatf("queue %0d stayed cached before the core reset", stale[index]));
    if (store[stale[0]].state != STATE_ACTIVE || store[stale[0]].inflight != 16'd1 || store[stale[1]].state != STATE_ACTIVE || store[stale[1]].inflight != 16'd4
        || store[stale[2]].state != STATE_DRAINING || store[stale[2]].inflight != 16'd1 || store[stale[3]].state != STATE_DRAINING || store[stale[3]].inflight != 16'd1)
      fail($sformatf("queues %0d, %0d, %0d and %0d stored with states %0d, %0d, %0d, %0d and inflight %0d, %0d, %0d, %0d before the core reset",
                     stale[0], stale[1], stale[2], stale[3], store[stale[0]].state, store[stale[1]].state, store[stale[2]].state, store[stale[3]].state,
                     store[stale[0]].inflight, store[stale[1]].inflight, store[stale[2]].inflight, store[stale[3]].inflight));
  endtask

  // A queue of slice 5 rests in the store DRAINING with nothing in flight while the reject that
  // would end its drain waits to post: tr_cqe is held while the posts of seven other queues fill
  // the slice's entry path, and one place is let free once the reject has formed, which the
  // queue's completion takes. tr_cqe stays held.
  task automatic drain_cut_before_reset(input int closing, input int crowd[$]);
    int mates[$];
    for (int tag = 1; tag < 5; tag++) mates.push_back(qid_of(5, set_of(14'(closing)), tag));
    create_queues({closing, crowd}, 4);
    queue_hold[closing] = 1'b1;
    send_and_dispatch(closing, 1);
    foreach (crowd[index]) begin
      queue_hold[crowd[index]] = 1'b1;
      send_and_dispatch(crowd[index], 1);
    end
    admin_push(2, closing, 0);
    cycles(40);
    cqe_block = 1'b1;
    foreach (crowd[index]) void'(complete_held_now(crowd[index], 15'd0));
    cycles(100);
    void'(complete_held_now(closing, 15'd0));
    cycles(40);
    send_capsules(closing, 1);
    cycles(40);
    #(core_period * 0.5);
    cqe_block = 1'b0;
    cycles(1);
    #(core_period * 0.5);
    cqe_block = 1'b1;
    cycles(20);
    create_queues(mates, 4);
    if (fab_cached[closing] || store[closing].state != STATE_DRAINING || store[closing].inflight != 16'd0 || queue_state[closing] != STATE_DRAINING)
      fail($sformatf("queue %0d, cached %0d, stored with state %0d and inflight %0d, acknowledged %0d, before the core reset",
                     closing, fab_cached[closing], store[closing].state, store[closing].inflight, queue_state[closing] != STATE_DRAINING));
  endtask

  // another queue of the slice drains and takes the drain tracker's first place
  task automatic drain_other(input int other);
    create_queues(one(other), 4);
    queue_hold[other] = 1'b1;
    send_and_dispatch(other, 1);
    admin_push(2, other, 0);
    cycles(40);
    queue_hold[other] = 1'b0;
    void'(release_held(other, 1, 4));
    wait_invalid(other, 1000);
  endtask

  // After the reset, the delete of the queue whose record counted a command is acknowledged
  // with status 0, the DRAINING records are taken as INVALID, so a create answers 0 and a delete
  // 2, and the full queue takes capsules up to its depth. After another drain in slice 5, a
  // capsule of the queue whose drain the reset cut is dropped and brings no acknowledgement.
  task automatic stale_records_after_reset();
    int stale[$];
    int closing;
    int crowd[$];
    for (int tag = 0; tag < 4; tag++) stale.push_back(qid_of(3, 70, tag));
    closing = qid_of(5, 80, 0);
    for (int set = 81; set < 88; set++) crowd.push_back(qid_of(5, set, 0));
    stale_records_before_reset(stale);
    drain_cut_before_reset(closing, crowd);
    core_reset(5);
    cqe_block = 1'b0;
    wait_core_ready();

    // the commands that the stored records count complete in the old generation and are dropped
    void'(release_held(-1, 1 << 30, 4));
    cycles(40);

    admin_push(2, stale[0], 0);
    for (int waited = 0; waited < 1000 && queue_state[stale[0]] != STATE_INVALID; waited += 4) cycles(4);
    if (queue_state[stale[0]] != STATE_INVALID)
      fail($sformatf("delete of queue %0d, whose record counted a command that the core reset lost, not acknowledged", stale[0]));
    admin_push(1, stale[2], 4);
    admin_push(2, stale[3], 0);
    for (int waited = 0; waited < 1000 && (adm_script.size() > 0 || ack_expect[3].size() > 0); waited += 4) cycles(4);
    if (adm_script.size() > 0 || ack_expect[3].size() > 0 || !queue_open[stale[2]])
      fail($sformatf("create of queue %0d and delete of queue %0d, stored DRAINING before the core reset, not acknowledged with status 0 and 2", stale[2], stale[3]));
    send_and_dispatch(stale[2], 1);

    queue_hold[stale[1]] = 1'b1;
    send_capsules(stale[1], 4);
    for (int waited = 0; waited < 1000 && queue_dispatched[stale[1]] < 4; waited += 4) cycles(4);
    if (queue_dispatched[stale[1]] != 4 || queue_rejected[stale[1]] != 0)
      fail($sformatf("queue %0d, stored full before the core reset, dispatched %0d and rejected %0d of 4 capsules", stale[1], queue_dispatched[stale[1]], queue_rejected[stale[1]]));
    queue_hold[stale[1]] = 1'b0;
    void'(release_held(stale[1], 4, 4));
    send_capsules(stale[1], 6);

    drain_other(qid_of(5, 88, 0));
    send_capsules(closing, 1);
    settle(4000);
    expect_reg(3, REG_CNT_DROPPED, 32'(cnt_dropped[3]), "CNT_DROPPED");
    expect_reg(5, REG_CNT_INVALID, 32'(cnt_invalid[5]), "CNT_INVALID");
  endtask

  // A record is current again once its slice has had a multiple of 65,536 core resets since it
  // was written, as its epoch then matches. A queue is left DRAINING with nothing in flight and
  // its reject lost that many resets before, so its capsule is rejected as draining, and the post
  // that ends the drain brings no acknowledgement, because the drain tracker does not hold the
  // queue. The run takes about 330,000 cycles, so only make bench-faults runs it.
  task automatic test_epoch_wrap();
    int closing;
    int crowd[$];
    cycle_limit = 400000;
    power_up();
    closing = qid_of(5, 80, 0);
    for (int set = 81; set < 88; set++) crowd.push_back(qid_of(5, set, 0));
    drain_cut_before_reset(closing, crowd);

    // resets of two cycles, each cutting the walk of the one before, then a last one of five
    for (int count = 1; count < 65536; count++) begin
      #(core_period * 0.3);
      core_rst_n = 1'b0;
      cycles(2);
      #(core_period * 0.4);
      core_rst_n = 1'b1;
      cycles(3);
    end
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    cycles(5);
    core_reset_model(65536);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    cqe_block = 1'b0;
    wait_core_ready();

    drain_other(qid_of(5, 88, 0));
    send_capsules(closing, 1);
    for (int waited = 0; waited < 1000 && (queue_rejected[closing] == 0 || store[closing].state != STATE_INVALID); waited += 4) cycles(4);
    settle(4000);
    if (queue_rejected[closing] != 1 || store[closing].state != STATE_INVALID)
      fail($sformatf("capsule of queue %0d, stored DRAINING 65,536 core resets before, gave %0d rejects and left its record in state %0d",
                     closing, queue_rejected[closing], store[closing].state));
    finish_test();
  endtask

  // register writes cut by a short core reset at each point of their way to slice 7 and back, some
  // with an acknowledgement held at the port when core_rst_n falls
  task automatic cut_accesses();
    bit error;
    logic [31:0] data;
    int refused;
    int waited;
    int queue;
    refused = 0;
    for (int offset = 0; offset < 48; offset += 3) begin
      if (offset % 2 == 0) begin
        queue = qid_of(offset / 8, 110 + offset % 8, 13);
        ack_block = 1'b1;
        admin_push(1, queue, 7);
        for (waited = 0; waited < 300 && adm_ack_valid !== 1'b1; waited++) cycles(1);
      end
      ring_start(2'd2, 7, REG_MERGE_HOLD, 32'h55);
      cycles(offset);
      #(core_period * (0.05 + 0.11 * (offset % 8)));
      core_rst_n = 1'b0;
      cycles(2 + offset % 7);
      core_reset_model();
      #(core_period * 0.4);
      core_rst_n = 1'b1;
      ack_block = 1'b0;
      ring_finish(2'd2, 32'h55, error, data);
      if (error) refused++;
      else if (offset < 12) fail($sformatf("write answered without error though a core reset fell %0d cycles after its request", offset));
      wait_core_ready();

      // a replayed write would answer ahead of this read, or leave its value behind
      expect_reg(TOP_TARGET, TOP_ID, BLOCK_ID, "ID after a cut access");
      expect_reg(7, REG_MERGE_HOLD, 32'd16, "MERGE_HOLD after a write cut by a core reset");
    end
    $display("%0d of 16 writes cut by a core reset were refused", refused);
  endtask

  // a ring reset alone in mid-access to the farthest slice

  task automatic test_ring_reset();
    int pool[$];
    bit error;
    logic [31:0] data;
    logic [31:0] hold;
    int attempts;
    longint request_start;
    longint answer_cycles;
    cycle_limit = 60000;
    power_up();
    for (int slice = 0; slice < SLICES; slice++) pool.push_back(qid_of(slice, 5, 5));
    create_queues(pool, 31);
    cap_pool = pool;
    cap_rate = 50;

    reg_write(TOP_TARGET, TOP_SCRATCH, 32'h1234_5678);
    expect_reg(TOP_TARGET, TOP_SCRATCH, 32'h1234_5678, "SCRATCH");

    // every slice keeps settings of its own, and slice writes leave SCRATCH alone
    for (int slice = 0; slice < SLICES; slice++) reg_write(slice, REG_MERGE_HOLD, 32'd20 + slice);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_reg(slice, REG_CTRL, reg_ctrl[slice], "CTRL");
      expect_reg(slice, REG_MERGE_HOLD, reg_hold[slice], "MERGE_HOLD");
      expect_reg(slice, REG_MERGE_FOLD_MAX, reg_fold[slice], "MERGE_FOLD_MAX");
    end
    expect_reg(TOP_TARGET, TOP_SCRATCH, 32'h1234_5678, "SCRATCH after slice writes");
    for (int slice = 0; slice < SLICES; slice++) reg_write(slice, REG_MERGE_HOLD, 32'd16);
    reg_write(7, REG_MERGE_HOLD, 32'h20);
    expect_reg(7, REG_MERGE_HOLD, 32'h20, "MERGE_HOLD");

    // frames for other stops and responses pass through
    ring_pass({2'd1, 1'b0, 3'd5, 4'd1, 6'h08}, 16'h0000, 16'h0000);
    ring_pass({2'd3, 1'b0, 3'd1, 4'd7, 6'h02}, 16'hbeef, 16'h0042);
    ring_pass({2'd2, 1'b0, 3'd0, 4'd3, 6'h01}, 16'h5555, 16'haaaa);
    expect_reg(7, REG_CTRL, 32'h1, "CTRL");
    repeat (12) @(posedge ring_clk);
    if (ring_passing.size() != 0) fail($sformatf("%0d ring frames for other stops not passed", ring_passing.size()));

    // frames for other stops while a response leaves
    for (int trial = 0; trial < 4; trial++) begin
      ring_start(2'd1, 7 - trial * 2, REG_CTRL, 32'd0);
      repeat (trial * 3) @(posedge ring_clk);
      ring_pass_burst(5, 11 + trial);
      ring_finish(2'd1, 32'd0, error, data);
      if (error || data !== 32'h1) fail($sformatf("CTRL of slice %0d read as %h (error %0d) among passing frames", 7 - trial * 2, data, error));
      repeat (16) @(posedge ring_clk);
      if (ring_passing.size() != 0) fail($sformatf("%0d ring frames for other stops lost around a response", ring_passing.size()));
      ring_passing.delete();
    end

    // errors and read-only registers
    expect_error(2'd1, 9, 6'h00);
    expect_error(2'd1, 15, 6'h00);
    expect_error(2'd1, 0, 6'h3f);
    expect_error(2'd1, 7, 6'h04);
    expect_error(2'd2, TOP_TARGET, 6'h04);
    ring_access(2'd2, TOP_TARGET, TOP_ID, 32'h0, error, data);
    if (error) fail("write to ID answered with an error");
    expect_reg(TOP_TARGET, TOP_ID, BLOCK_ID, "ID after a write");

    // response time of the farthest slice
    ring_start(2'd1, 7, REG_CNT_CAPSULES, 32'd0);
    request_start = ring_in_start;
    ring_finish(2'd1, 32'd0, error, data);
    answer_cycles = ring_frame_start - request_start;
    $display("slice 7 answers %0d ring cycles after the request starts", answer_cycles);

    for (int trial = 0; trial < 12; trial++) begin
      if (trial % 4 == 1)
        ring_start(2'd2, 7, REG_MERGE_HOLD, 32'h30);
      else
        ring_start(2'd1, trial % 4 == 2 ? 0 : 7, trial % 4 == 2 ? REG_STATUS : REG_CNT_CAPSULES, 32'd0);
      request_start = ring_in_start;
      repeat (trial % 4 + trial / 4) @(posedge ring_clk);
      #1.7;
      ring_rst_n = 1'b0;
      ring_busy = 1'b0;
      ring_in_valid <= 1'b0;
      repeat (trial % 4 == 3 ? 1 : 1 + trial / 3) @(posedge ring_clk);
      #1.7;
      ring_rst_n = 1'b1;

      // the first access after release is refused while the old one may still be on the chain,
      // and the old response never appears
      ring_access(2'd1, TOP_TARGET, TOP_SCRATCH, 32'd0, error, data);
      if (!error && data !== 32'h1234_5678)
        fail($sformatf("access in the first ring cycle after a ring reset read SCRATCH as %h", data));
      if (trial % 4 == 3 && !error && ring_frame_start - request_start < answer_cycles)
        fail($sformatf("access answered %0d ring cycles after an abandoned access that takes %0d, before the bridge could be idle", ring_frame_start - request_start, answer_cycles));
      attempts = 0;
      while (error && attempts < 20) begin
        ring_access(2'd1, TOP_TARGET, TOP_SCRATCH, 32'd0, error, data);
        attempts++;
      end
      if (error) fail("ring still refuses accesses 20 attempts after a ring reset");
      else if (data !== 32'h1234_5678) fail($sformatf("SCRATCH reads %h after a ring reset", data));
      reg_read(7, REG_MERGE_HOLD, hold);
      if (hold != 32'h20 && hold != 32'h30) fail($sformatf("slice 7 MERGE_HOLD reads %h after an abandoned write", hold));
      reg_hold[7] = hold;
    end

    cap_rate = 0;
    settle(6000);
    check_slice_counters(7);
    check_slice_counters(0);
    finish_test();
  endtask

  // deletes of queues with nothing in flight

  task automatic review_idle_deletes();
    int idle;
    int cold[$];
    int sweep[$];
    int draining[$];
    int ninth;
    int created;
    int victim;
    int gap;
    longint start;
    longint entry_cycle;
    longint latency;
    longint mark;
    logic [31:0] status;
    string gaps;

    // one cached and one uncached idle queue
    idle = qid_of(4, 30, 0);
    for (int tag = 0; tag < 5; tag++) cold.push_back(qid_of(4, 31, tag));
    create_queues(one(idle), 15);
    create_queues(cold, 15);
    send_capsules(idle, 2);
    settle(3000);
    mark = cycle;
    admin_push(2, idle, 0);
    wait_invalid(idle, 2000);
    $display("delete of idle cached queue %0d acknowledged %0d cycles after it was queued", idle, last_ack_cycle - mark);
    victim = pick_uncached(cold);
    if (victim < 0) fail("slice 4 set 31 holds five queues in four ways");
    mark = cycle;
    admin_push(2, victim, 0);
    wait_invalid(victim, 2000);
    $display("delete of idle uncached queue %0d acknowledged %0d cycles after it was queued", victim, last_ack_cycle - mark);
    settle(2000);
    if (store[idle].state != STATE_INVALID || store[victim].state != STATE_INVALID)
      fail($sformatf("deleted queues %0d and %0d stored with states %0d and %0d", idle, victim, store[idle].state, store[victim].state));
    send_capsules(idle, 1);
    settle(2000);

    // the delete follows the post that brought inflight to zero, at gaps around its arrival
    for (int index = 0; index < 22; index++) sweep.push_back(qid_of(4, 40 + index, 1));
    create_queues(sweep, 15);
    latency = 0;
    gaps = "";
    foreach (sweep[index]) begin
      gap = index - 19;
      queue_hold[sweep[index]] = 1'b1;
      send_and_dispatch(sweep[index], 1);
      cycles(20);
      start = cycle;
      void'(complete_held_now(sweep[index], 15'd0));
      queue_hold[sweep[index]] = 1'b0;
      if (index == 0) begin
        while (queue_posted[sweep[index]] == 0 && cycle - start < 400) cycles(1);
        latency = last_entry_seen_cycle - start;
        admin_push(2, sweep[index], 0);
      end else begin
        admin_push(2, sweep[index], 0, int'(latency) + gap);
      end
      entry_cycle = -1;
      while (queue_state[sweep[index]] != STATE_INVALID && cycle - start < 2000) begin
        cycles(1);
        if (entry_cycle < 0 && queue_posted[sweep[index]] > 0) entry_cycle = last_entry_seen_cycle;
      end
      if (queue_state[sweep[index]] != STATE_INVALID)
        fail($sformatf("delete of queue %0d queued %0d cycles from its last entry not acknowledged", sweep[index], gap));
      else if (index > 0)
        gaps = $sformatf("%s %0d:%0d", gaps, gap, last_ack_cycle - (entry_cycle < 0 ? last_entry_seen_cycle : entry_cycle));
      cycles(30);
    end
    $display("entry %0d cycles after its completion was queued; delete queued at gap:acknowledgement after the entry,%s", latency, gaps);
    settle(3000);

    // no drain place is left behind, so eight drains, a ninth delete and a create still go through
    reg_read(4, REG_STATUS, status);
    if (status[14:11] != 4'd0 || status[4:1] != 4'd0)
      fail($sformatf("slice 4 STATUS shows %0d draining queues and %0d miss entries after idle deletes", status[14:11], status[4:1]));
    for (int index = 0; index < 8; index++) draining.push_back(qid_of(4, 80 + index, 2));
    ninth = qid_of(4, 90, 2);
    created = qid_of(4, 91, 2);
    create_queues(draining, 7);
    create_queues(one(ninth), 7);
    foreach (draining[index]) begin
      queue_hold[draining[index]] = 1'b1;
      send_capsules(draining[index], 1);
    end
    foreach (draining[index]) wait_dispatched(draining[index], 1, 2000);
    foreach (draining[index]) admin_push(2, draining[index], 0);
    admin_push(2, ninth, 0);
    admin_push(1, created, 15);
    cycles(150);
    reg_read(4, REG_STATUS, status);
    if (status[14:11] != 4'd8) fail($sformatf("slice 4 STATUS shows %0d draining queues, expected 8", status[14:11]));
    foreach (draining[index]) begin
      queue_hold[draining[index]] = 1'b0;
      void'(release_held(draining[index], 1, 4));
      cycles(20);
    end
    foreach (draining[index]) wait_invalid(draining[index], 2000);
    wait_invalid(ninth, 2000);
    for (int waited = 0; waited < 2000 && !queue_open[created]; waited += 4) cycles(4);
    if (!queue_open[created]) fail($sformatf("create of queue %0d after nine deletes not acknowledged", created));
    send_capsules(created, 2);
    settle(3000);
  endtask

  // rejects while a queue drains, and rejects of a full queue folded with its completions

  task automatic review_drain_rejects();
    int closing;
    int full;
    longint mark;
    int rejected;
    closing = qid_of(2, 40, 3);
    full = qid_of(2, 41, 1);
    create_queues(one(closing), 15);
    create_queues(one(full), 3);

    // two commands in flight, two late capsules rejected before, between and around the completions
    for (int round = 0; round < 3; round++) begin
      queue_hold[closing] = 1'b1;
      send_and_dispatch(closing, 2);
      cycles(20);
      admin_push(2, closing, 0);
      cycles(60);
      rejected = queue_rejected[closing];
      if (round == 1) begin
        void'(complete_held_now(closing, 15'd0));
        cycles(40);
      end
      if (round == 2) begin
        void'(complete_held_now(closing, 15'd0));
        cycles(40);
        void'(complete_held_now(closing, 15'd0));
        cycles(1);
        queue_hold[closing] = 1'b0;
      end
      send_capsules(closing, 2);
      if (round < 2) begin
        for (int waited = 0; waited < 400 && queue_rejected[closing] < rejected + 2; waited += 4) cycles(4);
        if (queue_rejected[closing] != rejected + 2)
          fail($sformatf("queue %0d: %0d rejects for two capsules while draining", closing, queue_rejected[closing] - rejected));
        cycles(100);
        if (queue_state[closing] != STATE_DRAINING)
          fail($sformatf("drain of queue %0d ended with %0d of its two commands completed", closing, round));
        if (round == 0) begin
          void'(complete_held_now(closing, 15'd0));
          cycles(100);
          if (queue_state[closing] != STATE_DRAINING)
            fail($sformatf("drain of queue %0d ended with one of its two commands completed", closing));
        end
        void'(complete_held_now(closing, 15'd0));
        queue_hold[closing] = 1'b0;
      end
      wait_invalid(closing, 2000);
      settle(2000);
      settle_maybe_dropped();

      // created again, the queue shows only its new commands
      create_queues(one(closing), 15);
      send_capsules(closing, 3);
      settle(2000);
    end

    // a full queue: rejects fold beside the newest command's completion, with the older two unfinished
    reg_write(2, REG_MERGE_HOLD, 32'd40);
    queue_hold[full] = 1'b1;
    for (int offset = -2; offset <= 6; offset += 2) begin
      if (held_count(full) < 3) send_and_dispatch(full, 3 - held_count(full));
      cycles(10);
      send_capsules(full, 1);
      cycles(offset + 6);
      void'(complete_held_last(full, 15'd0));
      cycles(4);
      send_capsules(full, 1);
      cycles(120);
    end
    queue_hold[full] = 1'b0;
    void'(release_held(full, 3, 4));
    settle(3000);
    reg_write(2, REG_MERGE_HOLD, 32'd16);
    $display("full queue %0d: %0d rejects, %0d commands", full, queue_rejected[full], queue_dispatched[full]);
  endtask

  // misses with a fabric that performs each request after its own latency

  task automatic review_fabric_order(input bit stale);
    int pool[$];
    for (int slice = 0; slice < SLICES; slice++)
      for (int tag = 0; tag < 5; tag++) pool.push_back(qid_of(slice, 100 + slice, tag));
    create_queues(pool, 31);
    settle(3000);
    fab_extra_credits = 8;
    fab_reorder = 1'b1;
    fab_stale = stale;
    fab_request_min = 0;
    fab_request_max = 120;
    fab_latency_min = 4;
    fab_latency_max = 20;
    be_latency_min = 4;
    be_latency_max = 40;
    cap_pool = pool;
    cap_rate = 100;
    cycles(2000);
    cap_rate = 0;
    settle(8000);
    $display("reordering fabric: %0d fill reads waited for an eviction of their queue, %0d passed one", fab_ordered_waits, fab_stale_reads);
    if (!stale && fab_ordered_waits == 0) fail("no fill read met an eviction of its queue in the fabric");
    fab_reorder = 1'b0;
    fab_stale = 1'b0;
    fab_latency_min = 16;
    fab_latency_max = 48;
    be_latency_min = 8;
    be_latency_max = 64;
  endtask

  // a filled way is evicted while its parked capsules wait for a command place

  task automatic review_replay_after_eviction();
    int first;
    int reserved[$];
    int poster;
    int residents[$];
    int hot;
    int fills;
    longint mark;
    first = qid_of(6, 50, 0);
    for (int tag = 1; tag < 4; tag++) reserved.push_back(qid_of(6, 50, tag));
    poster = qid_of(6, 50, 4);
    for (int tag = 5; tag < 9; tag++) residents.push_back(qid_of(6, 50, tag));
    hot = qid_of(6, 60, 0);
    create_queues({first, reserved, poster}, 15);
    create_queues(one(hot), 63);
    create_queues(residents, 15);

    // a command of the posting queue in flight, then the set taken by four other queues
    queue_hold[poster] = 1'b1;
    send_and_dispatch(poster, 1);
    for (int round = 0; round < 8 && (fab_cached[first] || fab_cached[poster] || pick_cached(reserved) >= 0); round++) begin
      foreach (residents[index]) send_capsules(residents[index], 1);
      settle(3000);
    end
    if (fab_cached[first] || fab_cached[poster] || pick_cached(reserved) >= 0)
      fail("slice 6 set 50 still holds a queue of the case");

    // four misses take the four ways, and a second capsule parks behind the first
    fills = fab_requested[first];
    fab_fill_hold[first] = 1'b1;
    foreach (reserved[index]) fab_fill_hold[reserved[index]] = 1'b1;
    send_capsules(first, 1);
    foreach (reserved[index]) send_capsules(reserved[index], 1);
    send_capsules(first, 1);
    for (int waited = 0; waited < 400 && !(fab_cached[first] && pick_uncached(reserved) < 0); waited += 4) cycles(4);
    if (!(fab_cached[first] && pick_uncached(reserved) < 0)) fail("four misses to slice 6 set 50 did not all request a fill");
    cycles(30);

    // commands held while hits take the command places, then the first fill installs
    cmd_block = 1'b1;
    send_capsules(hot, 12);
    cycles(100);
    mark = cycle;
    fab_fill_hold[first] = 1'b0;
    while (!(last_filled == first && last_filled_cycle > mark) && cycle - mark < 400) cycles(1);
    cycles(30);

    // the post of an uncached queue of the same set finds only the filled way
    mark = total_evictions;
    queue_hold[poster] = 1'b0;
    void'(complete_held_now(poster, 15'd0));
    for (int waited = 0; waited < 400 && queue_posted[poster] == 0; waited += 4) cycles(4);
    $display("post of queue %0d: %0d entries, %0d evictions, the last of queue %0d, with %0d commands of queue %0d dispatched",
             poster, queue_posted[poster], total_evictions - mark, last_evicted, queue_dispatched[first], first);
    cycles(100);

    // everything released
    cmd_block = 1'b0;
    foreach (reserved[index]) fab_fill_hold[reserved[index]] = 1'b0;
    settle(6000);
    $display("queue %0d took %0d fill requests in this case", first, fab_requested[first] - fills);
    if (queue_dispatched[first] != 2 || queue_posted[poster] != 1)
      fail($sformatf("queue %0d dispatched %0d of 2 commands, queue %0d posted %0d of 1 completions", first, queue_dispatched[first], poster, queue_posted[poster]));
  endtask

  // completions of a queue whose capsule waits for a command place, with a backend that takes
  // no command while it has completions waiting

  task automatic review_completions_behind_commands();
    int deep;
    int mates[$];
    int hot;
    int cold[$];
    int crowd[$];
    int pick;
    longint mark;
    longint commands;
    logic [31:0] status;
    deep = qid_of(1, 70, 0);
    for (int tag = 1; tag < 5; tag++) mates.push_back(qid_of(1, 70, tag));
    hot = qid_of(1, 80, 0);
    create_queues(one(deep), 127);
    create_queues(mates, 15);
    create_queues(one(hot), 63);
    for (int set = 90; set < 96; set++) begin
      crowd.delete();
      for (int tag = 0; tag < 5; tag++) crowd.push_back(qid_of(1, set, tag));
      create_queues(crowd, 15);
      pick = pick_uncached(crowd);
      if (pick >= 0) cold.push_back(pick);
    end
    if (cold.size() != 6) fail($sformatf("%0d of 6 cold queues found in slice 1", cold.size()));

    // a hundred commands in flight, then the queue evicted
    queue_hold[deep] = 1'b1;
    send_and_dispatch(deep, 100);
    for (int round = 0; round < 8 && fab_cached[deep]; round++) begin
      foreach (mates[index]) send_capsules(mates[index], 1);
      settle(3000);
    end
    if (fab_cached[deep]) fail($sformatf("queue %0d stayed cached", deep));

    // a capsule misses, and capsules of cold queues take the general parked places
    fab_fill_hold[deep] = 1'b1;
    send_capsules(deep, 1);
    for (int waited = 0; waited < 400 && !fab_cached[deep]; waited += 4) cycles(4);
    foreach (cold[index]) begin
      fab_fill_hold[cold[index]] = 1'b1;
      send_capsules(cold[index], 3);
    end
    cycles(150);

    // commands held while hits take the command places, then the fill installs
    cmd_block = 1'b1;
    send_capsules(hot, 12);
    cycles(100);
    mark = cycle;
    fab_fill_hold[deep] = 1'b0;
    while (!(last_filled == deep && last_filled_cycle > mark) && cycle - mark < 400) cycles(1);
    cycles(30);
    reg_read(1, REG_STATUS, status);
    $display("slice 1 holds %0d miss entries with be_cmd held", status[4:1]);

    // the completions arrive, and be_cmd_ready stays low while any waits
    be_cmd_after_cpl = 1'b1;
    queue_hold[deep] = 1'b0;
    void'(release_held(deep, 100, 0));
    cycles(2);
    cmd_block = 1'b0;
    mark = cycle;
    commands = total_commands;
    while (queue_completed[deep] < 100 && cycle - mark < 3000) cycles(1);
    $display("queue %0d: %0d of 100 completions taken and %0d posted in %0d cycles, with %0d commands sent meanwhile",
             deep, queue_completed[deep], queue_posted[deep], cycle - mark, total_commands - commands);
    if (queue_completed[deep] < 100) begin
      fail($sformatf("completions of queue %0d stopped behind its capsule: %0d taken, %0d posted", deep, queue_completed[deep], queue_posted[deep]));
      report_outstanding();
    end
    be_cmd_after_cpl = 1'b0;
    foreach (cold[index]) fab_fill_hold[cold[index]] = 1'b0;
    settle(6000);
  endtask

  // The merge buffer fills while its only sealed entry is a post that waits for a fill. The next
  // completion must post the oldest open entry, long before its MERGE_HOLD ends.
  task automatic review_full_buffer_parked_post();
    int parked;
    int mates[$];
    int crowd[$];
    longint opened;
    parked = qid_of(7, 20, 0);
    for (int tag = 1; tag < 5; tag++) mates.push_back(qid_of(7, 20, tag));
    for (int set = 30; set < 64; set++) crowd.push_back(qid_of(7, set, 2));
    create_queues(one(parked), 15);
    create_queues(mates, 15);
    create_queues(crowd, 15);
    reg_write(7, REG_MERGE_HOLD, 32'd255);

    // four commands of one queue in flight, then the queue evicted
    queue_hold[parked] = 1'b1;
    send_and_dispatch(parked, 4);
    for (int round = 0; round < 8 && fab_cached[parked]; round++) begin
      foreach (mates[index]) send_capsules(mates[index], 1);
      wait_idle(mates, 3000);
    end
    if (fab_cached[parked]) fail($sformatf("queue %0d stayed cached", parked));
    foreach (crowd[index]) begin
      queue_hold[crowd[index]] = 1'b1;
      send_capsules(crowd[index], 1);
    end
    foreach (crowd[index]) wait_dispatched(crowd[index], 1, 2000);

    // its four completions fill one entry, whose post misses and waits for the fill
    fab_fill_hold[parked] = 1'b1;
    for (int index = 0; index < 4; index++) void'(complete_held_now(parked, 15'd0));
    for (int waited = 0; waited < 400 && !fab_cached[parked]; waited += 4) cycles(4);
    cycles(20);

    // one completion each for the crowd, more than the buffer holds
    opened = cycle;
    foreach (crowd[index]) begin
      void'(complete_held_now(crowd[index], 15'd0));
      cycles(4);
    end
    while (queue_posted[crowd[0]] == 0 && cycle - opened < 255) cycles(1);
    if (queue_posted[crowd[0]] == 0)
      fail($sformatf("oldest open entry, of queue %0d, still waits MERGE_HOLD 255 cycles after its completion with the merge buffer full", crowd[0]));
    foreach (crowd[index]) queue_hold[crowd[index]] = 1'b0;
    queue_hold[parked] = 1'b0;
    fab_fill_hold[parked] = 1'b0;
    settle(6000);
    reg_write(7, REG_MERGE_HOLD, 32'd16);
  endtask

  // acknowledgements and the entries of their slice

  function automatic bit ack_waiting(int op, int qid);
    int slice;
    slice = slice_of(14'(qid));
    foreach (ack_expect[slice][index])
      if (int'(ack_expect[slice][index].data[1:0]) == op && int'(ack_expect[slice][index].data[15:2]) == qid) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_entry_at_port(input int limit);
    for (int waited = 0; waited < limit && !tr_cqe_valid; waited++) cycles(1);
    if (!tr_cqe_valid) fail($sformatf("no entry at tr_cqe within %0d cycles", limit));
  endtask

  // A queue is deleted while its last entries wait at tr_cqe, and created again as soon as the
  // delete is acknowledged. No entry of the old queue may follow either acknowledgement.
  task automatic review_recreate_held();
    int closing;
    bit created;
    closing = qid_of(5, 44, 2);
    create_queues(one(closing), 15);
    queue_hold[closing] = 1'b1;
    send_and_dispatch(closing, 3);
    cqe_block = 1'b1;
    void'(release_held(closing, 3, 0));
    queue_hold[closing] = 1'b0;
    cycles(60);
    admin_push(2, closing, 0);
    created = 1'b0;
    for (int waited = 0; waited < 2000 && !(created && queue_open[closing]); waited++) begin
      if (waited == 400) cqe_block = 1'b0;
      if (!created && queue_state[closing] == STATE_INVALID) begin
        admin_push(1, closing, 15);
        created = 1'b1;
      end
      cycles(1);
    end
    cqe_block = 1'b0;
    if (!(created && queue_open[closing])) fail($sformatf("queue %0d not deleted and created again", closing));
    send_capsules(closing, 2);
    settle(3000);
  endtask

  // Deletes queued at each cycle around a tr_cqe handshake, first of an idle queue while the
  // last entry of another queue of its slice leaves, then of a queue whose first of two entries
  // leaves while its second is held. A stamp one entry too high is never cleared, since the
  // slice is idle afterwards, and one too low lets the acknowledgement pass the second entry.
  task automatic review_delete_at_retire();
    int poster;
    int idle[$];
    int own[$];
    int source;
    int closing;
    poster = qid_of(3, 50, 1);
    for (int offset = 0; offset < 16; offset++) begin
      idle.push_back(qid_of(3, 51 + offset, 2));
      own.push_back(qid_of(3, 51 + offset, 3));
    end
    create_queues(one(poster), 15);
    create_queues(idle, 15);
    create_queues(own, 15);
    settle(2000);
    for (int round = 0; round < 2; round++) begin
      for (int offset = 0; offset < 16; offset++) begin
        source = (round == 0) ? poster : own[offset];
        closing = (round == 0) ? idle[offset] : own[offset];
        queue_hold[source] = 1'b1;
        send_and_dispatch(source, round + 1);
        cqe_block = 1'b1;
        void'(release_held(source, round + 1, 0));
        queue_hold[source] = 1'b0;
        wait_entry_at_port(200);
        cycles(4);
        admin_push(2, closing, 0);
        cycles(offset);

        // the flag changes half a cycle from the edge at which the transport model samples it,
        // so that exactly one entry is taken
        #(core_period * 0.5);
        cqe_block = 1'b0;
        if (round == 1) begin
          cycles(1);
          #(core_period * 0.5);
          cqe_block = 1'b1;
          cycles(40);
          cqe_block = 1'b0;
        end
        wait_invalid(closing, 600);
        cycles(30);
      end
    end
    settle(3000);
  endtask

  // In every slice, a queue is deleted with its two entries held at tr_cqe, and one entry is let
  // through before the port is held again. The acknowledgement must wait for the second.
  task automatic review_delete_each_slice();
    int closing;
    for (int slice = 0; slice < SLICES; slice++) begin
      closing = qid_of(slice, 120, 5);
      create_queues(one(closing), 15);
      queue_hold[closing] = 1'b1;
      send_and_dispatch(closing, 2);
      cqe_block = 1'b1;
      void'(release_held(closing, 2, 0));
      queue_hold[closing] = 1'b0;
      wait_entry_at_port(200);
      cycles(20);
      admin_push(2, closing, 0);
      cycles(40);
      #(core_period * 0.5);
      cqe_block = 1'b0;
      cycles(1);
      #(core_period * 0.5);
      cqe_block = 1'b1;
      cycles(40);
      cqe_block = 1'b0;
      wait_invalid(closing, 600);
      cycles(30);
    end
    settle(3000);
  endtask

  // With entries of a slice held at tr_cqe, acknowledgements with status 1, 3 and 4 leave at
  // once. A status-0 delete waits for the entries, and a later event of its slice waits behind it.
  task automatic review_acks_while_held();
    int poster;
    int draining;
    int idle;
    bit queued;
    bit passed;
    poster = qid_of(1, 60, 0);
    draining = qid_of(1, 61, 0);
    idle = qid_of(1, 62, 0);
    create_queues({poster, draining, idle}, 15);
    queue_hold[draining] = 1'b1;
    send_and_dispatch(draining, 1);
    admin_push(2, draining, 0);
    cycles(60);
    queue_hold[poster] = 1'b1;
    send_and_dispatch(poster, 2);
    cqe_block = 1'b1;
    void'(release_held(poster, 2, 0));
    queue_hold[poster] = 1'b0;
    wait_entry_at_port(200);
    admin_push(1, poster, 15);
    admin_push(2, draining, 0);
    admin_push(1, draining, 15);
    admin_push(0, poster, 0);
    cycles(100);
    foreach (ack_expect[1][index])
      if (!ack_expect[1][index].deferred)
        fail($sformatf("event %h not acknowledged while tr_cqe was held", ack_expect[1][index].data));
    admin_push(2, idle, 0);
    admin_push(3, poster, 0);
    queued = 1'b0;
    passed = 1'b0;
    for (int waited = 0; waited < 600 && queue_state[idle] != STATE_INVALID; waited++) begin
      if (waited == 100) cqe_block = 1'b0;
      if (ack_waiting(3, poster)) queued = 1'b1;
      else if (queued) passed = 1'b1;
      cycles(1);
    end
    cqe_block = 1'b0;
    if (queue_state[idle] != STATE_INVALID) fail($sformatf("delete of queue %0d not acknowledged", idle));
    if (passed) fail($sformatf("acknowledgement of a bad op passed the delete of queue %0d ahead of it", idle));
    queue_hold[draining] = 1'b0;
    void'(release_held(draining, 1, 4));
    wait_invalid(draining, 2000);
    settle(3000);
  endtask

  // A capsule and an admin event of its queue reach the ports at five relative timings: a
  // delete of an idle queue, a delete of a queue with a command in flight, and a create. The
  // capsule must see the event exactly when the interface manual says so, and the queue must
  // work as a new queue afterwards.
  task automatic review_capsule_meets_admin();
    int qid;
    int dispatched;
    int rejected;
    int invalid;
    int offset;
    int kind;
    longint capsule_cycle;
    longint event_cycle;
    longint start;
    string name;
    string outcome;
    string expected;

    for (int index = 0; index < 15; index++) begin
      kind = index / 5;
      offset = (index % 5) - 2;
      name = kind == 0 ? "delete of an idle queue" : kind == 1 ? "delete of a busy queue" : "create";
      qid = qid_of(3, 100 + index, 3);
      if (kind < 2) create_queues(one(qid), 15);
      if (kind == 1) begin
        queue_hold[qid] = 1'b1;
        send_and_dispatch(qid, 1);
      end
      cycles(40);
      dispatched = queue_dispatched[qid];
      rejected = queue_rejected[qid];
      invalid = cnt_invalid[3];
      capsule_cycle = -1;
      event_cycle = -1;
      start = cycle;
      cap_script.push_back('{qid: 14'(qid), not_before: 64'(cycle + 4)});
      admin_push(kind == 2 ? 1 : 2, qid, kind == 2 ? 15 : 0, 4 + offset);
      while (cycle - start < 20) begin
        cycles(1);
        if (tr_cap_valid && tr_cap_ready && int'(tr_cap_data[29:16]) == qid) capsule_cycle = cycle;
        if (adm_evt_valid && adm_evt_ready && int'(adm_evt_data[15:2]) == qid) event_cycle = cycle;
      end
      if (capsule_cycle < 0 || event_cycle < 0 || event_cycle - capsule_cycle != offset)
        fail($sformatf("capsule and %s %0d taken at cycles %0d and %0d, not %0d apart", name, qid, capsule_cycle, event_cycle, offset));
      cycles(100);
      if (kind == 1) begin
        queue_hold[qid] = 1'b0;
        void'(release_held(qid, 2, 4));
      end
      if (kind < 2) wait_invalid(qid, 2000);
      else for (int waited = 0; waited < 2000 && !queue_open[qid]; waited += 4) cycles(4);
      settle(3000);
      settle_maybe_dropped();
      if (queue_dispatched[qid] > dispatched) outcome = "dispatched";
      else if (queue_rejected[qid] > rejected) outcome = "rejected";
      else if (cnt_invalid[3] > invalid) outcome = "dropped";
      else outcome = "lost";
      if (kind == 2) expected = offset <= 0 ? "dispatched" : "dropped";
      else expected = offset >= 1 ? "dispatched" : kind == 1 ? "rejected" : "dropped";
      $display("capsule and %s %0d, the event %0d cycles after the capsule: capsule %s", name, qid, offset, outcome);
      if (outcome != expected)
        fail($sformatf("capsule and %s %0d, the event %0d cycles later: %s, expected %s", name, qid, offset, outcome, expected));
      if (kind < 2) begin
        admin_push(1, qid, 15);
        for (int waited = 0; waited < 2000 && !queue_open[qid]; waited += 4) cycles(4);
      end
      if (!queue_open[qid]) fail($sformatf("queue %0d not created after the %s", qid, name));
      send_and_dispatch(qid, 2);
      settle(3000);
    end
  endtask

  // Five entries fill the path from the entry former to tr_cqe and two records of four wait
  // behind them, which is the most a slice can count. An idle queue's delete is stamped at that
  // count, and the entries then leave one per gap, so its acknowledgement must come in the gap
  // after the last of them and in no gap before.
  task automatic review_delete_at_full_count(input int slice);
    int posting[$];
    int sizes[$];
    int closing;
    int counted;
    int gap;
    int error_percent;
    longint already;
    posting = {qid_of(slice, 90, 6), qid_of(slice, 91, 6), qid_of(slice, 92, 6)};
    sizes = {5, 4, 4};
    closing = qid_of(slice, 93, 6);
    counted = sizes.sum();
    gap = 16;
    create_queues({posting, closing}, 15);

    // status 0 throughout, since an error completion posts alone in the ECO revision
    error_percent = be_error_percent;
    be_error_percent = 0;
    foreach (posting[index]) begin
      queue_hold[posting[index]] = 1'b1;
      send_and_dispatch(posting[index], sizes[index]);
    end
    be_error_percent = error_percent;

    // fill the path, then queue two records that cannot start
    cqe_block = 1'b1;
    foreach (posting[index]) begin
      void'(release_held(posting[index], sizes[index], 0));
      queue_hold[posting[index]] = 1'b0;
      cycles(60);
    end
    admin_push(2, closing, 0);
    cycles(60);
    if (queue_state[closing] == STATE_INVALID)
      fail($sformatf("delete of queue %0d acknowledged with %0d entries of slice %0d held at tr_cqe", closing, counted, slice));

    // one entry per gap
    already = cnt_entries[slice];
    for (int taken = 1; taken <= counted && queue_state[closing] != STATE_INVALID; taken++) begin
      #(core_period * 0.5);
      cqe_block = 1'b0;
      cycles(1);
      #(core_period * 0.5);
      cqe_block = 1'b1;
      cycles(gap);
      if (cnt_entries[slice] != already + taken)
        fail($sformatf("slice %0d gave %0d entries on tr_cqe for %0d single cycles of tr_cqe_ready", slice, cnt_entries[slice] - already, taken));
      if (taken < counted && queue_state[closing] == STATE_INVALID)
        fail($sformatf("delete of queue %0d acknowledged after %0d of the %0d entries of slice %0d ahead of it", closing, taken, counted, slice));
    end
    if (queue_state[closing] != STATE_INVALID)
      fail($sformatf("delete of queue %0d not acknowledged within %0d cycles of the last entry of slice %0d ahead of it", closing, gap, slice));
    cqe_block = 1'b0;
    settle(3000);
  endtask

  // A capsule of a full queue is taken a set number of cycles after the be_cpl handshake of the
  // queue's own completion, which waits behind completions of other queues while every merge
  // entry is open under MERGE_HOLD 255. The completion's entry must reach tr_cqe before the
  // reject's. With two completions ahead the queue's completion waits in the slice, and with
  // eight it waits in the top.
  task automatic review_reject_behind_completions();
    int full;
    int ahead[$];
    int crowd[$];
    int counts[$];
    int gaps[$];
    int completed;
    int rejected;
    longint accepted;
    longint taken;
    full = qid_of(6, 10, 5);
    for (int index = 0; index < 8; index++) ahead.push_back(qid_of(6, 11 + index, 5));
    for (int index = 0; index < 8; index++) crowd.push_back(qid_of(6, 19 + index, 5));
    create_queues(one(full), 1);
    create_queues({ahead, crowd}, 4);
    reg_write(6, REG_MERGE_HOLD, 32'd255);
    reg_write(6, REG_MERGE_FOLD_MAX, 32'd4);
    counts = {2, 8, 8};
    gaps = {9, 9, 30};
    foreach (counts[round]) begin

      // one command each in flight, then the crowd's completions open every merge entry
      queue_hold[full] = 1'b1;
      send_and_dispatch(full, 1);
      for (int index = 0; index < counts[round]; index++) begin
        queue_hold[ahead[index]] = 1'b1;
        send_and_dispatch(ahead[index], 1);
      end
      foreach (crowd[index]) begin
        queue_hold[crowd[index]] = 1'b1;
        send_and_dispatch(crowd[index], 1);
      end
      foreach (crowd[index]) void'(complete_held_now(crowd[index], 15'd0));
      for (int waited = 0; waited < 200 && be_script.size() > 0; waited++) cycles(1);
      cycles(30);

      // the other completions one a cycle, then the full queue's own, then its capsule
      completed = queue_completed[full];
      rejected = queue_rejected[full];
      for (int index = 0; index < counts[round]; index++) void'(complete_held_now(ahead[index], 15'd0));
      void'(complete_held_now(full, 15'd0));
      for (int waited = 0; waited < 200 && queue_completed[full] == completed; waited++) cycles(1);
      accepted = longint'(queue_completions[full][$].accepted);
      cap_script.push_back('{qid: 14'(full), not_before: 64'(accepted + gaps[round] - 1)});
      taken = -1;
      for (int waited = 0; waited < 200 && taken < 0; waited++) begin
        cycles(1);
        if (tr_cap_valid && tr_cap_ready && int'(tr_cap_data[29:16]) == full) taken = cycle;
      end
      if (taken - accepted != gaps[round])
        fail($sformatf("capsule of queue %0d taken %0d cycles after its completion, not %0d", full, taken - accepted, gaps[round]));
      for (int waited = 0; waited < 800 && (queue_rejected[full] == rejected || queue_completions[full].size() > 0); waited += 4) cycles(4);
      $display("full queue %0d: completion behind %0d others, capsule %0d cycles later: %0d reject, %0d completions without entry",
               full, counts[round], taken - accepted, queue_rejected[full] - rejected, queue_completions[full].size());
      if (queue_rejected[full] != rejected + 1)
        fail($sformatf("capsule of full queue %0d taken %0d cycles after its completion gave %0d rejects", full, taken - accepted, queue_rejected[full] - rejected));
      queue_hold[full] = 1'b0;
      foreach (ahead[index]) queue_hold[ahead[index]] = 1'b0;
      foreach (crowd[index]) queue_hold[crowd[index]] = 1'b0;
      settle(3000);
    end
    reg_write(6, REG_MERGE_HOLD, 32'd16);
  endtask

  // Four misses of one set wait for their fills. The fabric then sends the fills with beats
  // that no miss asked for, one beat in every cycle with a credit: the four fills first, or one
  // or two fills first and the others a few cycles later among the stray beats. Every stray beat
  // is dropped and counted, and every fill is installed.
  task automatic review_stray_fill_beats();
    int slice;
    int set[$];
    int cold[$];
    int dispatched[$];
    int strays[$];
    int first[$];
    int delay[$];
    logic [127:0] word;
    slice = 1;
    for (int tag = 0; tag < 8; tag++) set.push_back(qid_of(slice, 40, tag));
    create_queues(set, 7);
    settle(2000);
    reg_write(slice, REG_CNT_DROPPED, 32'd0);
    strays = {16, 40, 28};
    first = {4, 1, 2};
    delay = {0, 2, 3};
    foreach (strays[round]) begin
      cold.delete();
      dispatched.delete();
      foreach (set[index])
        if (!fab_cached[set[index]]) begin
          cold.push_back(set[index]);
          dispatched.push_back(queue_dispatched[set[index]]);
        end
      if (cold.size() != WAYS) fail($sformatf("slice %0d set 40 holds %0d of its 8 queues", slice, 8 - cold.size()));
      foreach (cold[index]) begin
        fab_fill_hold[cold[index]] = 1'b1;
        send_capsules(cold[index], 1);
      end
      for (int waited = 0; waited < 400 && pick_uncached(cold) >= 0; waited += 4) cycles(4);
      cycles(fab_latency_max + 10);

      fab_fills_first = 1'b1;
      for (int index = 0; index < strays[round]; index++) begin
        word = {$urandom, $urandom, $urandom, $urandom};
        word[15:0] = {qid_of(slice, 41 + index % 16, index / 16), 2'd1};
        fab_script.push_back(word);
        cnt_dropped[slice]++;
      end
      foreach (cold[index]) begin
        if (index == first[round]) cycles(delay[round]);
        fab_fill_hold[cold[index]] = 1'b0;
      end
      foreach (cold[index]) begin
        for (int waited = 0; waited < 600 && queue_dispatched[cold[index]] == dispatched[index]; waited += 4) cycles(4);
        if (queue_dispatched[cold[index]] == dispatched[index])
          fail($sformatf("capsule of queue %0d not dispatched after its fill, sent among %0d stray fill beats", cold[index], strays[round]));
      end
      fab_fills_first = 1'b0;
      settle(3000);
    end
    expect_reg(slice, REG_CNT_DROPPED, 32'(strays.sum()), "CNT_DROPPED after the stray fill beats");
  endtask

  task automatic test_review();
    cycle_limit = 120000;
    power_up();
    review_fabric_order($test$plusargs("fabric_stale"));
    review_idle_deletes();
    review_drain_rejects();
    review_replay_after_eviction();
    review_completions_behind_commands();
    review_full_buffer_parked_post();
    review_recreate_held();
    review_delete_at_retire();
    review_delete_each_slice();
    review_acks_while_held();
    review_capsule_meets_admin();
    review_delete_at_full_count(7);
    review_delete_at_full_count(0);
    review_reject_behind_completions();
    review_stray_fill_beats();
    check_slice_counters(1);
    check_slice_counters(3);
    check_slice_counters(2);
    check_slice_counters(4);
    check_slice_counters(6);
    finish_test();
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    test_name = name;
    defaults();
    model_init();
    case (name)
      "workload": test_workload();
      "idle": test_idle();
      "hot": test_hot();
      "cold": test_cold();
      "drain": test_drain();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "review": test_review();
      "epoch_wrap": test_epoch_wrap();
      default: begin
        $display("unknown test %s", name);
        $display("BENCH FAIL");
        $error("unknown test");
        $finish;
      end
    endcase
  end

endmodule
