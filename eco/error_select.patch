--- a/rtl/slice/qpc_merge_buffer.v
+++ b/rtl/slice/qpc_merge_buffer.v
@@ -4,6 +4,7 @@
   input  wire         clk,
   input  wire         rst,
   input  wire         cfg_enable,
+  input  wire         cfg_error_alone,
   input  wire [7:0]   cfg_hold,
   input  wire [2:0]   cfg_fold_max,
   input  wire         ins_valid,
@@ -77,7 +78,7 @@
       pending_qid <= ins_qid;
       pending_item <= {ins_status, ins_cid, ins_dw0};
       pending_backend <= ins_backend;
-      pending_error <= |ins_status;
+      pending_error <= (|ins_status) & cfg_error_alone;
     end
   end
 
--- a/rtl/slice/qpc_slice.v
+++ b/rtl/slice/qpc_slice.v
@@ -335,6 +335,7 @@
 
   // merge buffer and registers
   wire         cfg_enable;
+  wire         cfg_error_alone;
   wire [7:0]   cfg_hold;
   wire [2:0]   cfg_fold_max;
   wire         flush_valid;
@@ -363,6 +364,7 @@
     .clk          (gated_clk),
     .rst          (reset),
     .cfg_enable   (cfg_enable),
+    .cfg_error_alone (cfg_error_alone),
     .cfg_hold     (cfg_hold),
     .cfg_fold_max (cfg_fold_max),
     .ins_valid    (ins_valid),
@@ -409,8 +411,10 @@
     .chain_in_valid  (chain_in_valid),
     .chain_in_data   (chain_in_data),
     .chain_out_valid (chain_out_valid),
-    .chain_out_data  (chain_out_data),
+    .chain_out_data  (),
+    .chain_out_response (chain_out_data),
     .cfg_enable      (cfg_enable),
+    .cfg_error_alone (cfg_error_alone),
     .cfg_hold        (cfg_hold),
     .cfg_fold_max    (cfg_fold_max),
     .ev_capsule      (capsule_event),
--- a/rtl/slice/qpc_slice_regs.v
+++ b/rtl/slice/qpc_slice_regs.v
@@ -7,7 +7,9 @@
   input  wire [47:0] chain_in_data,
   output reg         chain_out_valid,
   output reg  [47:0] chain_out_data,
+  output wire [47:0] chain_out_response,
   output wire        cfg_enable,
+  output wire        cfg_error_alone,
   output wire [7:0]  cfg_hold,
   output wire [2:0]  cfg_fold_max,
   input  wire        ev_capsule,
@@ -166,6 +168,29 @@
       chain_out_data <= request_here ? response : chain_in_data;
   end
 
+  // CTRL[1]
+  // The bit is loaded a cycle after its write, from the response register, and its read
+  // term joins the response behind that register, so that the request decode gains only
+  // the loads of two flags, because its paths from the chain inputs have little slack left.
+  reg ctrl_written;
+  reg ctrl_read;
+  reg error_alone;
+
+  always @(posedge clk) begin
+    ctrl_written <= write_enable & select_ctrl;
+    ctrl_read <= request_here & ~request_write & ~error & select_ctrl;
+  end
+
+  always @(posedge clk) begin
+    if (rst)
+      error_alone <= 1'b0;
+    else if (ctrl_written)
+      error_alone <= chain_out_data[1];
+  end
+
+  assign cfg_error_alone = error_alone;
+  assign chain_out_response = {chain_out_data[47:2], chain_out_data[1] | (ctrl_read & error_alone), chain_out_data[0]};
+
   assign busy = chain_out_valid | (|event_seen) | (|clear);
 
 endmodule
--- a/tb/qpc_tb.sv
+++ b/tb/qpc_tb.sv
@@ -46,6 +46,7 @@
   logic [15:0]  ring_out_data;
 
   logic         expect_idle = 1'b0;
+  bit           error_alone_wanted = 1'b0;
 
   qpc_top dut (
     .core_clk        (core_clk),
@@ -196,6 +197,7 @@
   bit           ring_answered = 1'b0;
   bit           ring_answer_error = 1'b0;
   logic [31:0]  ring_answer_data;
+  longint       ring_answer_cycle = 0;
   longint       ring_in_start = 0;
   int           ring_in_words = 0;
 
@@ -216,6 +218,7 @@
         ring_answered = 1'b1;
         ring_answer_error = head[13];
         ring_answer_data = {high, low};
+        ring_answer_cycle = cycle;
       end
     end else begin
       fail($sformatf("unexpected ring frame %h", {head, high, low}));
@@ -329,14 +332,19 @@
     if (error) fail($sformatf("read of target %0d address %h answered with an error", target, address));
   endtask
 
+  // A write of CTRL takes effect before its response, so errors accepted from the next cycle on
+  // follow its ERROR_ALONE. The response can share a time step with a core_clk edge, so that
+  // cycle is taken one later.
   task automatic reg_write(input int target, input logic [5:0] address, input logic [31:0] data);
     bit error;
     logic [31:0] echo;
+    if (target < SLICES && address == REG_CTRL) ctrl_write_sent(target, data);
     ring_access(2'd2, target, address, data, error, echo);
+    if (target < SLICES && address == REG_CTRL) ctrl_write_answered(target, error, ring_answer_cycle + 1);
     if (error) fail($sformatf("write of target %0d address %h answered with an error", target, address));
     if (target < SLICES) begin
       case (address)
-        REG_CTRL: reg_ctrl[target] = data & 32'h1;
+        REG_CTRL: reg_ctrl[target] = data & 32'h3;
         REG_MERGE_HOLD: reg_hold[target] = data & 32'hff;
         REG_MERGE_FOLD_MAX: reg_fold[target] = data & 32'h7;
         REG_CNT_CAPSULES: cnt_capsules[target] = 0;
@@ -398,6 +406,14 @@
       fail($sformatf("slice %0d CNT_POSTS reads %0d for %0d entries", slice, posts, cnt_entries[slice]));
   endtask
 
+  function automatic logic [31:0] ctrl_word(bit merge_enable);
+    return {30'd0, error_alone_wanted, merge_enable};
+  endfunction
+
+  task automatic write_error_alone(input int slice, input bit value);
+    reg_write(slice, REG_CTRL, {30'd0, value, reg_ctrl[slice][0]});
+  endtask
+
   task automatic check_top_registers();
     expect_reg(TOP_TARGET, TOP_ID, BLOCK_ID, "ID");
     expect_reg(TOP_TARGET, TOP_STATUS, 32'hff, "STATUS");
@@ -455,6 +471,8 @@
     core_rst_n = 1'b1;
     wait_core_ready();
     ring_wait_ready();
+    if (error_alone_wanted)
+      for (int slice = 0; slice < SLICES; slice++) write_error_alone(slice, 1'b1);
     slice_rules_check();
   endtask
 
@@ -621,6 +639,23 @@
     return list;
   endfunction
 
+  // one queue of each slice in turn, so that creates of one slice do not hold back the others
+  function automatic queue_list_t interleaved(int list[$]);
+    queue_list_t ordered;
+    bit taken [SLICES];
+    while (list.size() > 0) begin
+      taken = '{default: 1'b0};
+      for (int index = 0; index < list.size(); index++)
+        if (!taken[slice_of(14'(list[index]))]) begin
+          taken[slice_of(14'(list[index]))] = 1'b1;
+          ordered.push_back(list[index]);
+          list.delete(index);
+          index--;
+        end
+    end
+    return ordered;
+  endfunction
+
   function automatic job_t held_job(int qid);
     foreach (be_held[index])
       if (int'(be_held[index].qid) == qid) return be_held[index];
@@ -854,7 +889,7 @@
     logic [31:0] posts;
     carry = qid_of(0, 17, 3);
     create_queues(one(carry), 1023);
-    reg_write(0, REG_CTRL, 32'd0);
+    reg_write(0, REG_CTRL, ctrl_word(1'b0));
     reg_write(0, REG_CNT_HITS, 32'd0);
     reg_write(0, REG_CNT_CAPSULES, 32'd0);
     reg_write(0, REG_CNT_POSTS, 32'd0);
@@ -870,7 +905,7 @@
     expect_reg(0, REG_CNT_CAPSULES, 32'(cnt_capsules[0]), "CNT_CAPSULES");
     if (longint'(hits) != cnt_capsules[0] + longint'(posts) || hits < 32'h10000)
       fail($sformatf("slice 0 CNT_HITS reads %0d for %0d capsules and %0d posts to a cached queue", hits, cnt_capsules[0], posts));
-    reg_write(0, REG_CTRL, 32'd1);
+    reg_write(0, REG_CTRL, ctrl_word(1'b1));
   endtask
 
   // four other queues of its set take the ways until the queue's context goes to the store
@@ -988,7 +1023,7 @@
       fail($sformatf("only %0d completions folded into %0d posts with MERGE_HOLD 64", completions, posts));
 
     // no merging with MERGE_EN low
-    reg_write(fold_slice, REG_CTRL, 32'd0);
+    reg_write(fold_slice, REG_CTRL, ctrl_word(1'b0));
     reg_write(fold_slice, REG_CNT_POSTS, 32'd0);
     reg_write(fold_slice, REG_CNT_COMPLETIONS, 32'd0);
     expect_reg(fold_slice, REG_CNT_POSTS, 32'd0, "CNT_POSTS after clear");
@@ -1003,7 +1038,7 @@
 
     // an entry waits MERGE_HOLD cycles, unless it is full or the buffer is
     single_entry_latency_task(fold, latency_direct);
-    reg_write(fold_slice, REG_CTRL, 32'd1);
+    reg_write(fold_slice, REG_CTRL, ctrl_word(1'b1));
     single_entry_latency_task(fold, latency_short);
     reg_write(fold_slice, REG_MERGE_HOLD, 32'd40);
     single_entry_latency_task(fold, latency_long);
@@ -1064,7 +1099,7 @@
     reg_write(fold_slice, REG_MERGE_HOLD, 32'd64);
 
     // two completions an entry, then a setting that acts as four
-    reg_write(fold_slice, REG_CTRL, 32'd1);
+    reg_write(fold_slice, REG_CTRL, ctrl_word(1'b1));
     reg_write(fold_slice, REG_MERGE_FOLD_MAX, 32'd2);
     reg_write(fold_slice, REG_CNT_POSTS, 32'd0);
     cap_rate = 100;
@@ -1074,7 +1109,7 @@
     check_slice_counters(fold_slice);
     reg_write(fold_slice, REG_MERGE_FOLD_MAX, 32'd7);
     expect_reg(fold_slice, REG_MERGE_FOLD_MAX, 32'd7, "MERGE_FOLD_MAX");
-    expect_reg(fold_slice, REG_CTRL, 32'd1, "CTRL");
+    expect_reg(fold_slice, REG_CTRL, ctrl_read_value(fold_slice), "CTRL");
     expect_reg(fold_slice, REG_MERGE_HOLD, 32'd64, "MERGE_HOLD");
     expect_reg(hot_slice, REG_MERGE_HOLD, 32'd16, "MERGE_HOLD");
     cap_rate = 100;
@@ -2002,6 +2037,9 @@
     int crowd[$];
     int rejected;
     cycle_limit = 60000;
+
+    // the ECO rule, which the select revision gives with ERROR_ALONE set
+    error_alone_wanted = 1'b1;
     power_up();
     single = qid_of(3, 30, 1);
     closing = qid_of(3, 31, 1);
@@ -2155,7 +2193,7 @@
     settle(3000);
 
     // merging off: one post a completion, errors or not
-    reg_write(3, REG_CTRL, 32'd0);
+    reg_write(3, REG_CTRL, ctrl_word(1'b0));
     reg_write(3, REG_CNT_POSTS, 32'd0);
     queue_hold[single] = 1'b1;
     send_and_dispatch(single, 6);
@@ -2164,7 +2202,7 @@
     queue_hold[single] = 1'b0;
     settle(3000);
     expect_reg(3, REG_CNT_POSTS, 32'd6, "CNT_POSTS with MERGE_EN low");
-    reg_write(3, REG_CTRL, 32'd1);
+    reg_write(3, REG_CTRL, ctrl_word(1'b1));
 
     // a core reset with an error on its way into the buffer, then completions fold again
     queue_hold[single] = 1'b1;
@@ -2179,6 +2217,9 @@
     queue_hold[single] = 1'b0;
     settle(3000);
     create_queues(one(fresh), 15);
+
+    // the core reset cleared ERROR_ALONE
+    write_error_alone(3, 1'b1);
     reg_write(3, REG_MERGE_HOLD, 32'd255);
     reg_write(3, REG_CNT_POSTS, 32'd0);
     queue_hold[fresh] = 1'b1;
@@ -2198,6 +2239,380 @@
     finish_test();
   endtask
 
+  // errors of slices whose ERROR_ALONE changes in mid-traffic
+
+  localparam int POST_WAIT = 40;
+
+  // sq head of every entry taken on tr_cqe, by queue
+  logic [15:0] entry_heads [QUEUES][$];
+
+  always @(posedge core_clk)
+    if (core_rst_n && tr_cqe_valid === 1'b1 && tr_cqe_ready === 1'b1) entry_heads[tr_cqe_data[93:80]].push_back(tr_cqe_data[79:64]);
+
+  function automatic bit one_post(int qid, int first, int count);
+    for (int index = first + 1; index < first + count; index++)
+      if (entry_heads[qid][index] !== entry_heads[qid][first]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // The open entry of the queue held the given number of completions, its entries from first
+  // on, when an error followed. The outcome is 1 when the entry has posted and the error after it
+  // in a post of its own, 0 when nothing has posted, so that the error folded, and -1 otherwise.
+  function automatic int error_outcome(int qid, int first, int held);
+    if (entry_heads[qid].size() == first) return 0;
+    if (entry_heads[qid].size() == first + held + 1 && one_post(qid, first, held)
+        && entry_heads[qid][first + held] !== entry_heads[qid][first + held - 1]) return 1;
+    return -1;
+  endfunction
+
+  function automatic string outcome_name(int outcome);
+    return outcome == 1 ? "alone" : outcome == 0 ? "folded" : "neither";
+  endfunction
+
+  task automatic wait_heads(input int qid, input int count, input int limit);
+    for (int waited = 0; waited < limit && entry_heads[qid].size() < count; waited++) cycles(1);
+  endtask
+
+  task automatic send_error(input int qid, input logic [14:0] status, output longint accepted);
+    int completed;
+    completed = queue_completed[qid];
+    void'(complete_held_now(qid, status));
+    for (int waited = 0; waited < 40 && queue_completed[qid] == completed; waited++) cycles(1);
+    accepted = queue_completions[qid].size() > 0 ? longint'(queue_completions[qid][$].accepted) : -1;
+  endtask
+
+  task automatic expect_alone(input int qid, input int first, input int held, input string what);
+    wait_heads(qid, first + held + 1, POST_WAIT);
+    cycles(4);
+    if (error_outcome(qid, first, held) != 1)
+      fail($sformatf("%s: queue %0d shows %0d entries after its error, expected its open entry of %0d and then the error alone",
+                     what, qid, entry_heads[qid].size() - first, held));
+  endtask
+
+  task automatic expect_no_post(input int qid, input int first, input string what);
+    cycles(POST_WAIT);
+    if (entry_heads[qid].size() != first)
+      fail($sformatf("%s: queue %0d posted %0d entries within %0d cycles of its error, which should have folded",
+                     what, qid, entry_heads[qid].size() - first, POST_WAIT));
+  endtask
+
+  // the folded entry is filled to MERGE_FOLD_MAX, so it posts whole
+  task automatic fill_folded(input int qid, input int first, input int held, input string what);
+    for (int index = held + 1; index < 4; index++) void'(complete_held_now(qid, 15'd0));
+    wait_heads(qid, first + 4, POST_WAIT);
+    cycles(4);
+    if (entry_heads[qid].size() != first + 4 || !one_post(qid, first, 4))
+      fail($sformatf("%s: queue %0d shows %0d entries after its entry was filled, expected one post of 4", what, qid, entry_heads[qid].size() - first));
+  endtask
+
+  task automatic expect_folded(input int qid, input int first, input int held, input string what);
+    expect_no_post(qid, first, what);
+    if (entry_heads[qid].size() == first) fill_folded(qid, first, held, what);
+  endtask
+
+  // four completions back to back, the third an error
+  task automatic burst_with_error(input int qid);
+    for (int index = 0; index < 4; index++) void'(complete_held_now(qid, index == 2 ? 15'h4003 : 15'd0));
+  endtask
+
+  // A ring reset some ring cycles after a request has gone out, and accesses until the ring
+  // answers again.
+  task automatic ring_reset_cut(input int delay);
+    repeat (delay) @(posedge ring_clk);
+    #1.7;
+    ring_rst_n = 1'b0;
+    ring_busy = 1'b0;
+    ring_in_valid <= 1'b0;
+    repeat (2) @(posedge ring_clk);
+    #1.7;
+    ring_rst_n = 1'b1;
+    ring_wait_ready();
+  endtask
+
+  // Errors accepted while a write changes ERROR_ALONE of their slice, each queue with an open
+  // entry of two completions. The first error goes early, the last in the first cycle after the
+  // response, and the others just ahead of the response that an earlier write to the slice
+  // suggests.
+  task automatic errors_around_write(input int slice, input bit value, input int list[$], input longint span,
+                                     output longint accepted[$], output longint answered);
+    longint sent;
+    longint mark;
+    accepted.delete();
+    sent = cycle;
+    fork
+      write_error_alone(slice, value);
+      begin
+        cycles(2);
+        for (int index = 0; index < list.size(); index++) begin
+          if (index == list.size() - 1) while (!ring_answered) cycles(1);
+          else if (index > 0) while (!ring_answered && cycle < sent + span - 5 * (list.size() - 1 - index)) cycles(1);
+          send_error(list[index], 15'h4002 + 15'(index), mark);
+          accepted.push_back(mark);
+        end
+      end
+    join
+    answered = ring_answer_cycle + 1;
+  endtask
+
+  task automatic judge_around_write(input int list[$], input longint accepted[$], input longint answered, input bit value, input string what);
+    int outcome;
+    cycles(POST_WAIT);
+    foreach (list[index]) begin
+      outcome = error_outcome(list[index], 0, 2);
+      $display("%s: error accepted %0d cycles from the first cycle after the response, %s", what, accepted[index] - answered, outcome_name(outcome));
+      if (outcome < 0)
+        fail($sformatf("%s: queue %0d shows %0d entries after its error, neither rule", what, list[index], entry_heads[list[index]].size()));
+      else if (accepted[index] >= answered && outcome != int'(value))
+        fail($sformatf("%s: error of queue %0d accepted %0d cycles after the response %s", what, list[index], accepted[index] - answered, outcome_name(outcome)));
+      if (outcome == 0) fill_folded(list[index], 0, 2, what);
+    end
+  endtask
+
+  // A full merge buffer when the bit changes. The error waits for a free entry, which the oldest
+  // open entry gives up, and then follows the new rule.
+  task automatic full_buffer(input int slice, input int crowd[$], input int qid, input bit value);
+    string what;
+    what = $sformatf("an error that finds the merge buffer of slice %0d full after ERROR_ALONE is %s", slice, value ? "set" : "cleared");
+    foreach (crowd[index]) begin
+      void'(complete_held_now(crowd[index], 15'd0));
+      cycles(2);
+    end
+    void'(complete_held_now(qid, 15'd0));
+    cycles(10);
+    write_error_alone(slice, value);
+    foreach (crowd[index])
+      if (entry_heads[crowd[index]].size() != 0) fail($sformatf("%s: queue %0d posted before the error", what, crowd[index]));
+    void'(complete_held_now(qid, 15'h0281));
+    if (value) expect_alone(qid, 0, 1, what);
+    else expect_no_post(qid, 0, what);
+    foreach (crowd[index])
+      if (entry_heads[crowd[index]].size() != (index == 0))
+        fail($sformatf("%s: queue %0d shows %0d entries, expected the oldest open entry alone to post", what, crowd[index], entry_heads[crowd[index]].size()));
+    if (!value) fill_folded(qid, 0, 1, what);
+  endtask
+
+  task automatic test_errors_select();
+    int opened;
+    int paired;
+    int closed;
+    int reversed;
+    int beside;
+    int rising[$];
+    int falling[$];
+    int full_set;
+    int full_clear;
+    int crowd_set[$];
+    int crowd_clear[$];
+    int merged;
+    int draining;
+    int closing;
+    int kept;
+    int cut;
+    int steady;
+    int fresh;
+    int every[$];
+    int planned[int];
+    int touched[$];
+    longint sent;
+    longint span;
+    longint accepted[$];
+    longint answered;
+    longint mark;
+    logic [31:0] data;
+    cycle_limit = 20000;
+
+    // the run sets ERROR_ALONE itself
+    error_alone_wanted = 1'b0;
+    power_up();
+    opened = qid_of(5, 60, 1);
+    paired = qid_of(5, 61, 1);
+    closed = qid_of(5, 62, 1);
+    reversed = qid_of(5, 63, 1);
+    for (int index = 0; index < 4; index++) rising.push_back(qid_of(5, 64 + index, 1));
+    for (int index = 0; index < 3; index++) falling.push_back(qid_of(5, 68 + index, 1));
+    draining = qid_of(5, 71, 1);
+    closing = qid_of(5, 72, 1);
+    kept = qid_of(5, 73, 1);
+    cut = qid_of(5, 74, 1);
+    beside = qid_of(2, 60, 1);
+    steady = qid_of(2, 61, 1);
+    fresh = qid_of(2, 62, 1);
+    merged = qid_of(4, 60, 1);
+    full_set = qid_of(6, 60, 1);
+    full_clear = qid_of(1, 60, 1);
+    for (int set = 61; set < 68; set++) begin
+      crowd_set.push_back(qid_of(6, set, 1));
+      crowd_clear.push_back(qid_of(1, set, 1));
+    end
+    every = {opened, paired, closed, reversed, rising, falling, draining, closing, kept, cut,
+             beside, steady, merged, full_set, full_clear, crowd_set, crowd_clear};
+    fab_latency_min = 4;
+    fab_latency_max = 8;
+    create_queues(interleaved(every), 31);
+    fab_latency_min = 16;
+    fab_latency_max = 48;
+    foreach (every[index]) planned[every[index]] = 4;
+    foreach (crowd_set[index]) begin
+      planned[crowd_set[index]] = 1;
+      planned[crowd_clear[index]] = 1;
+    end
+    planned[merged] = 16;
+    planned[reversed] = 6;
+    planned[draining] = 3;
+    planned[closing] = 3;
+    planned[steady] = 2;
+    foreach (every[index]) begin
+      queue_hold[every[index]] = 1'b1;
+      send_capsules(every[index], planned[every[index]]);
+    end
+    sent = cycle;
+    reg_write(5, REG_MERGE_HOLD, 32'd255);
+    span = ring_answer_cycle - sent;
+    reg_write(6, REG_MERGE_HOLD, 32'd255);
+    reg_write(1, REG_MERGE_HOLD, 32'd255);
+    write_error_alone(1, 1'b1);
+    foreach (every[index]) wait_dispatched(every[index], planned[every[index]], 2000);
+    $display("a write to slice 5 is answered %0d cycles after it starts", span);
+
+    // open entries while ERROR_ALONE is clear, one of them with a folded error
+    foreach (rising[index]) repeat (2) void'(complete_held_now(rising[index], 15'd0));
+    repeat (2) void'(complete_held_now(opened, 15'd0));
+    void'(complete_held_now(paired, 15'd0));
+    void'(complete_held_now(paired, 15'h0281));
+    expect_no_post(paired, 0, "an error with ERROR_ALONE clear");
+
+    // the bit is set with errors on their way
+    errors_around_write(5, 1'b1, rising, span, accepted, answered);
+
+    // after the response each open entry is sealed by the next error of its queue
+    void'(complete_held_now(opened, 15'h0004));
+    void'(complete_held_now(paired, 15'h0281));
+    judge_around_write(rising, accepted, answered, 1'b1, "write that sets ERROR_ALONE");
+    expect_alone(opened, 0, 2, "an open entry when ERROR_ALONE is set");
+    expect_alone(paired, 0, 2, "a second error after ERROR_ALONE is set");
+
+    // another slice keeps its own bit
+    burst_with_error(beside);
+    wait_heads(beside, 4, POST_WAIT);
+    if (entry_heads[beside].size() != 4 || !one_post(beside, 0, 4))
+      fail($sformatf("an error in slice 2 beside slice 5 with ERROR_ALONE set: queue %0d shows %0d entries, expected one post of 4", beside, entry_heads[beside].size()));
+    expect_reg(5, REG_CTRL, ctrl_read_value(5), "CTRL with ERROR_ALONE set");
+    expect_reg(2, REG_CTRL, ctrl_read_value(2), "CTRL of another slice");
+
+    // open entries and an error posted alone while the bit is set
+    foreach (falling[index]) repeat (2) void'(complete_held_now(falling[index], 15'd0));
+    repeat (2) void'(complete_held_now(closed, 15'd0));
+    void'(complete_held_now(reversed, 15'd0));
+    void'(complete_held_now(reversed, 15'h0281));
+    expect_alone(reversed, 0, 1, "an error with ERROR_ALONE set");
+
+    // the bit is cleared, and the next errors fold
+    errors_around_write(5, 1'b0, falling, span, accepted, answered);
+    void'(complete_held_now(closed, 15'h0004));
+    void'(complete_held_now(reversed, 15'd0));
+    void'(complete_held_now(reversed, 15'h0281));
+    judge_around_write(falling, accepted, answered, 1'b0, "write that clears ERROR_ALONE");
+    expect_folded(closed, 0, 2, "an open entry when ERROR_ALONE is cleared");
+    expect_folded(reversed, 2, 1, "a second error after ERROR_ALONE is cleared");
+
+    // full merge buffers in two other slices
+    full_buffer(6, crowd_set, full_set, 1'b1);
+    full_buffer(1, crowd_clear, full_clear, 1'b0);
+
+    // a drain that ends through an error with the bit clear waits for the hold
+    admin_push(2, draining, 0);
+    admin_push(2, closing, 0);
+    cycles(60);
+    repeat (2) void'(complete_held_now(draining, 15'd0));
+    void'(complete_held_now(draining, 15'h4002));
+    mark = cycle;
+    expect_no_post(draining, 0, "the last completion of a draining queue, an error with ERROR_ALONE clear");
+    if (queue_state[draining] == STATE_INVALID) fail($sformatf("drain of queue %0d ended before the post of its folded error", draining));
+
+    // merging off, with the bit changed in mid-stream
+    reg_write(4, REG_CTRL, 32'h2);
+    expect_reg(4, REG_CTRL, ctrl_read_value(4), "CTRL with MERGE_EN low and ERROR_ALONE set");
+    reg_write(4, REG_CNT_POSTS, 32'd0);
+    fork
+      reg_write(4, REG_CTRL, 32'h0);
+      for (int index = 0; index < 8; index++) begin
+        void'(complete_held_now(merged, index % 2 == 1 ? 15'h0004 : 15'd0));
+        cycles(int'(span / 8));
+      end
+    join
+    reg_write(4, REG_MERGE_FOLD_MAX, 32'd1);
+    reg_write(4, REG_CTRL, 32'h1);
+    fork
+      reg_write(4, REG_CTRL, 32'h3);
+      for (int index = 0; index < 8; index++) begin
+        void'(complete_held_now(merged, index % 2 == 0 ? 15'h0004 : 15'd0));
+        cycles(int'(span / 8));
+      end
+    join
+    wait_heads(merged, 16, 200);
+    for (int index = 1; index < entry_heads[merged].size(); index++)
+      if (one_post(merged, index - 1, 2)) fail($sformatf("merging off: entries %0d and %0d of queue %0d share a post", index - 1, index, merged));
+    expect_reg(4, REG_CNT_POSTS, 32'd16, "CNT_POSTS with merging off");
+
+    // the drain ends with the post of the folded entry
+    wait_invalid(draining, 400);
+    if (entry_heads[draining].size() != 3 || !one_post(draining, 0, 3))
+      fail($sformatf("queue %0d drained with %0d entries, expected one post of 3", draining, entry_heads[draining].size()));
+    $display("drain through a folded error ended %0d cycles after the error", last_ack_cycle - mark);
+
+    // with the bit set, the error's own post ends the drain
+    repeat (2) void'(complete_held_now(closing, 15'd0));
+    expect_no_post(closing, 0, "two completions of a draining queue");
+    write_error_alone(5, 1'b1);
+    void'(complete_held_now(closing, 15'h4002));
+    wait_invalid(closing, 80);
+    expect_alone(closing, 0, 2, "the last completion of a draining queue, an error with ERROR_ALONE set");
+
+    // a ring reset abandons a read and keeps the bit
+    ring_start(2'd1, 7, REG_CNT_CAPSULES, 32'd0);
+    ring_reset_cut(1);
+    expect_reg(5, REG_CTRL, ctrl_read_value(5), "CTRL after a ring reset");
+    for (int index = 0; index < 3; index++) void'(complete_held_now(kept, index == 2 ? 15'h0281 : 15'd0));
+    expect_alone(kept, 0, 2, "an error after a ring reset");
+
+    // a write that clears the bit, abandoned by a ring reset, leaves either value
+    ctrl_write_sent(5, 32'h1);
+    ring_start(2'd2, 5, REG_CTRL, 32'h1);
+    ring_reset_cut(0);
+    reg_read(5, REG_CTRL, data);
+    ctrl_read_seen(5, data, ring_answer_cycle + 1);
+    $display("a write of CTRL abandoned by a ring reset left it at %h", data);
+    if (data !== 32'h1 && !(revision == "select" && data === 32'h3))
+      fail($sformatf("CTRL of slice 5 reads %h after an abandoned write", data));
+    reg_ctrl[5] = data;
+    for (int index = 0; index < 3; index++) void'(complete_held_now(cut, index == 2 ? 15'h0281 : 15'd0));
+    if (data[1]) expect_alone(cut, 0, 2, "an error after an abandoned write left ERROR_ALONE set");
+    else expect_folded(cut, 0, 2, "an error after an abandoned write cleared ERROR_ALONE");
+
+    // A core reset clears the bit. An error is on its way into the buffer when it comes, and
+    // errors fold afterwards.
+    write_error_alone(2, 1'b1);
+    write_error_alone(5, 1'b1);
+    touched = {2, 4, 5, 6};
+    void'(complete_held_now(steady, 15'd0));
+    cycles(3);
+    void'(complete_held_now(steady, 15'h0281));
+    cycles(3);
+    core_reset(20);
+    wait_core_ready();
+    foreach (touched[index]) expect_reg(touched[index], REG_CTRL, ctrl_read_value(touched[index]), "CTRL after a core reset");
+    create_queues(one(fresh), 15);
+    queue_hold[fresh] = 1'b1;
+    send_and_dispatch(fresh, 4);
+    cycles(20);
+    burst_with_error(fresh);
+    wait_heads(fresh, 4, POST_WAIT);
+    if (entry_heads[fresh].size() != 4 || !one_post(fresh, 0, 4))
+      fail($sformatf("an error after a core reset: queue %0d shows %0d entries, expected one post of 4", fresh, entry_heads[fresh].size()));
+    expect_reg(2, REG_CNT_POSTS, 32'd1, "CNT_POSTS after a core reset");
+    finish_test();
+  endtask
+
   // each output held in turn, and the fewest fabric credits
 
   // creates of idle queues that exist, spread over a window, so that acknowledgements keep coming
@@ -2532,7 +2947,7 @@
     // every slice keeps settings of its own, and slice writes leave SCRATCH alone
     for (int slice = 0; slice < SLICES; slice++) reg_write(slice, REG_MERGE_HOLD, 32'd20 + slice);
     for (int slice = 0; slice < SLICES; slice++) begin
-      expect_reg(slice, REG_CTRL, reg_ctrl[slice], "CTRL");
+      expect_reg(slice, REG_CTRL, ctrl_read_value(slice), "CTRL");
       expect_reg(slice, REG_MERGE_HOLD, reg_hold[slice], "MERGE_HOLD");
       expect_reg(slice, REG_MERGE_FOLD_MAX, reg_fold[slice], "MERGE_FOLD_MAX");
     end
@@ -2545,7 +2960,7 @@
     ring_pass({2'd1, 1'b0, 3'd5, 4'd1, 6'h08}, 16'h0000, 16'h0000);
     ring_pass({2'd3, 1'b0, 3'd1, 4'd7, 6'h02}, 16'hbeef, 16'h0042);
     ring_pass({2'd2, 1'b0, 3'd0, 4'd3, 6'h01}, 16'h5555, 16'haaaa);
-    expect_reg(7, REG_CTRL, 32'h1, "CTRL");
+    expect_reg(7, REG_CTRL, ctrl_read_value(7), "CTRL");
     repeat (12) @(posedge ring_clk);
     if (ring_passing.size() != 0) fail($sformatf("%0d ring frames for other stops not passed", ring_passing.size()));
 
@@ -2555,7 +2970,7 @@
       repeat (trial * 3) @(posedge ring_clk);
       ring_pass_burst(5, 11 + trial);
       ring_finish(2'd1, 32'd0, error, data);
-      if (error || data !== 32'h1) fail($sformatf("CTRL of slice %0d read as %h (error %0d) among passing frames", 7 - trial * 2, data, error));
+      if (error || data !== ctrl_read_value(7 - trial * 2)) fail($sformatf("CTRL of slice %0d read as %h (error %0d) among passing frames", 7 - trial * 2, data, error));
       repeat (16) @(posedge ring_clk);
       if (ring_passing.size() != 0) fail($sformatf("%0d ring frames for other stops lost around a response", ring_passing.size()));
       ring_passing.delete();
@@ -3366,6 +3781,7 @@
     string name;
     if (!$value$plusargs("test=%s", name)) name = "workload";
     test_name = name;
+    error_alone_wanted = $test$plusargs("error_alone=1");
     defaults();
     model_init();
     case (name)
@@ -3376,6 +3792,7 @@
       "drain": test_drain();
       "errors": test_errors();
       "errors_eco": test_errors_eco();
+      "errors_select": test_errors_select();
       "backpressure": test_backpressure();
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
--- a/tb/qpc_tb_pkg.sv
+++ b/tb/qpc_tb_pkg.sv
@@ -121,10 +121,26 @@
   int error_limit = 25;
   string test_name;
 
-  // revision of the design under test: base, or eco, where every entry with nonzero status posts
-  // alone and first flushes the pending entry of its queue
-  string revision = "eco";
-  bit    errors_alone = 1'b0;
+  // revision of the design under test: base; eco, where every entry with nonzero status posts
+  // alone and first flushes the pending entry of its queue; or select, where CTRL[1] of each slice
+  // chooses between the two
+  string revision = "select";
+
+  localparam int RULE_FOLD = 0;
+  localparam int RULE_ALONE = 1;
+  localparam int RULE_EITHER = 2;
+  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
+
+  // Writes of CTRL since the last core reset, each with the cycle it was sent and the first cycle
+  // after its response. A write takes effect somewhere in between, and one that a ring reset
+  // abandoned stays open until a read shows its value.
+  typedef struct {
+    longint sent;
+    longint answered;
+    bit     value;
+  } ctrl_write_t;
+
+  ctrl_write_t ctrl_writes [SLICES][$];
 
   // queue contexts as the outputs have shown them
   logic [1:0]  queue_state [QUEUES];
@@ -397,6 +413,52 @@
     return limit;
   endfunction
 
+  // CTRL as a read returns it
+  function automatic logic [31:0] ctrl_read_value(int slice);
+    return reg_ctrl[slice] & (revision == "select" ? 32'h3 : 32'h1);
+  endfunction
+
+  function automatic void ctrl_write_sent(int slice, logic [31:0] data);
+    ctrl_writes[slice].push_back('{sent: cycle, answered: NEVER, value: data[1]});
+  endfunction
+
+  // a refused write has no effect
+  function automatic void ctrl_write_answered(int slice, bit error, longint answered);
+    if (ctrl_writes[slice].size() == 0) return;
+    if (error) void'(ctrl_writes[slice].pop_back());
+    else ctrl_writes[slice][$].answered = answered;
+  endfunction
+
+  // the value read after a ring reset closes a write that the reset abandoned
+  function automatic void ctrl_read_seen(int slice, logic [31:0] data, longint answered);
+    if (ctrl_writes[slice].size() > 0 && ctrl_writes[slice][$].answered == NEVER) begin
+      ctrl_writes[slice][$].answered = answered;
+      ctrl_writes[slice][$].value = data[1];
+    end
+  endfunction
+
+  // An error follows the rule of CTRL[1] at its insert into the merge buffer, which lies between
+  // its handshake and now. Either value that the bit may have had in that span is allowed.
+  function automatic int error_rule(int slice, longint accepted);
+    bit fold;
+    bit alone;
+    if (revision == "base") return RULE_FOLD;
+    if (revision == "eco") return RULE_ALONE;
+    fold = 1'b1;
+    alone = 1'b0;
+    for (int index = 0; index < ctrl_writes[slice].size(); index++) begin
+      if (ctrl_writes[slice][index].answered <= accepted) begin
+        alone = ctrl_writes[slice][index].value;
+        fold = !alone;
+      end else if (ctrl_writes[slice][index].sent <= cycle) begin
+        if (ctrl_writes[slice][index].value) alone = 1'b1;
+        else fold = 1'b1;
+      end
+    end
+    if (alone && fold) return RULE_EITHER;
+    return alone ? RULE_ALONE : RULE_FOLD;
+  endfunction
+
   function automatic int inflight_high(int qid);
     return int'(queue_base[qid].inflight) + queue_expect_high[qid] - queue_posted[qid];
   endfunction
@@ -441,6 +503,7 @@
 
   function automatic void slice_registers_reset(int slice);
     reg_ctrl[slice] = 32'h1;
+    ctrl_writes[slice].delete();
     reg_hold[slice] = 32'd16;
     reg_fold[slice] = 32'd4;
     cnt_capsules[slice] = 0;
@@ -495,8 +558,7 @@
 
   function automatic void model_init();
     void'($value$plusargs("revision=%s", revision));
-    if (revision != "base" && revision != "eco") fail($sformatf("unknown revision %s", revision));
-    errors_alone = (revision == "eco");
+    if (revision != "base" && revision != "eco" && revision != "select") fail($sformatf("unknown revision %s", revision));
     for (int qid = 0; qid < QUEUES; qid++) begin
       store[qid] = '0;
       queue_next_cid[qid] = 16'(qid * 7);
@@ -702,7 +764,7 @@
       entry.resident = fab_cached[qid] && fab_pending[qid] == 0;
       entry.accepted = 64'(cycle);
       entry.flushed = '0;
-      if (errors_alone && entry.status != 15'd0) begin
+      if (entry.status != 15'd0 && error_rule(slice, cycle) != RULE_FOLD) begin
         entry.flushed = 64'(cycle);
         foreach (queue_completions[qid][index])
           if (queue_completions[qid][index].flushed == '0) queue_completions[qid][index].flushed = 64'(cycle);
@@ -731,6 +793,7 @@
     int low;
     int high;
     int chosen;
+    int rule;
     longint lead;
     dw0 = data[31:0];
     sqhd = data[79:64];
@@ -878,7 +941,10 @@
 
     // sq head of the post that carries this entry
     limit = fold_limit(slice);
-    if (errors_alone && status != 15'd0) begin
+    // An error that may follow either rule is judged by the folding rule, whose outcomes include
+    // every outcome of posting alone.
+    rule = (status != 15'd0) ? error_rule(slice, longint'(entry.accepted)) : RULE_FOLD;
+    if (rule == RULE_ALONE) begin
       // a post of its own, which no earlier and no later entry shares
       chosen = from_backend ? queue_posted[qid] + 1 : queue_posted[qid];
       if (queue_posted[qid] < queue_post_head[qid])
@@ -938,7 +1004,8 @@
     if (int'(reg_hold[slice][7:0]) > hold) hold = int'(reg_hold[slice][7:0]);
     excess = int'(cycle - longint'(entry.accepted)) - hold;
     // an error completion posts without the hold, and flushes the entries of its queue before it
-    if (entry.flushed != '0 && int'(cycle - longint'(entry.flushed)) < excess) excess = int'(cycle - longint'(entry.flushed));
+    if (entry.flushed != '0 && error_rule(slice, longint'(entry.flushed)) == RULE_ALONE && int'(cycle - longint'(entry.flushed)) < excess)
+      excess = int'(cycle - longint'(entry.flushed));
     bound_seen++;
     if (excess > bound_worst_seen) bound_worst_seen = excess;
     if (activity_cycle > longint'(entry.accepted) && !(activity_qid == qid && activity_run_start <= longint'(entry.accepted))) return;
