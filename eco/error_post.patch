diff --git a/rtl/slice/qpc_merge_buffer.v b/rtl/slice/qpc_merge_buffer.v
index 3170d2f..42294a0 100644
--- a/rtl/slice/qpc_merge_buffer.v
+++ b/rtl/slice/qpc_merge_buffer.v
@@ -59,6 +59,7 @@ module qpc_merge_buffer #(
   reg  [13:0] pending_qid;
   reg  [62:0] pending_item;
   reg         pending_backend;
+  reg         pending_error;
   wire        accept;
 
   assign accept = ins_valid & ready_reg;
@@ -76,6 +77,7 @@ module qpc_merge_buffer #(
       pending_qid <= ins_qid;
       pending_item <= {ins_status, ins_cid, ins_dw0};
       pending_backend <= ins_backend;
+      pending_error <= |ins_status;
     end
   end
 
@@ -199,15 +201,18 @@ module qpc_merge_buffer #(
   end
 
   // seal
-  // a sealed entry has left the queue-ID search and takes no more folds.
+  // a sealed entry has left the queue-ID search and takes no more folds. an insert with
+  // nonzero status seals the open entry of its queue, so that it posts ahead of the error.
   wire [DEPTH-1:0] seal;
+  wire             error_insert;
 
-  assign seal = entry_open & (expired | full | flush_hit | ({DEPTH{starve}} & oldest_open));
+  assign error_insert = pending_valid & pending_error;
+  assign seal = entry_open & (expired | full | flush_hit | ({DEPTH{starve}} & oldest_open) | ({DEPTH{error_insert}} & insert_match));
 
   // insert decision
   // fold into the open entry of the queue unless it is sealed in this cycle,
   // else open the first free entry. a flush of the same queue in this cycle
-  // seals the new entry as it opens.
+  // seals the new entry as it opens, and so does an insert with nonzero status.
   wire [DEPTH-1:0] fold;
   wire [DEPTH-1:0] target;
   wire             seal_on_open;
@@ -217,7 +222,7 @@ module qpc_merge_buffer #(
   assign open_new = pending_valid & ~(|fold);
   assign allocate = {DEPTH{open_new}} & first_free;
   assign target = fold | allocate;
-  assign seal_on_open = flush_same_queue;
+  assign seal_on_open = flush_same_queue | pending_error;
 
   // entry flags
   always @(posedge clk) begin
diff --git a/tb/qpc_tb.sv b/tb/qpc_tb.sv
index 40ca16a..d206d27 100644
--- a/tb/qpc_tb.sv
+++ b/tb/qpc_tb.sv
@@ -1969,6 +1969,222 @@ module qpc_tb;
     finish_test();
   endtask
 
+  // error completions posted alone, each right after the pending entry of its queue
+
+  task automatic expect_entries(input int qid, input int count, input int limit, input string what);
+    for (int waited = 0; waited < limit && queue_entries[qid] < count; waited++) cycles(1);
+    if (queue_entries[qid] != count)
+      fail($sformatf("%s: queue %0d shows %0d entries within %0d cycles, expected %0d", what, qid, queue_entries[qid], limit, count));
+  endtask
+
+  task automatic test_errors_eco();
+    int single;
+    int closing;
+    int full;
+    int parked;
+    int crowded;
+    int fresh;
+    int other;
+    int mates[$];
+    int crowd[$];
+    int rejected;
+    cycle_limit = 60000;
+    power_up();
+    single = qid_of(3, 30, 1);
+    closing = qid_of(3, 31, 1);
+    full = qid_of(3, 32, 1);
+    crowded = qid_of(3, 33, 1);
+    parked = qid_of(3, 34, 0);
+    fresh = qid_of(3, 35, 1);
+    other = qid_of(3, 36, 1);
+    for (int tag = 1; tag < 5; tag++) mates.push_back(qid_of(3, 34, tag));
+    for (int set = 40; set < 48; set++) crowd.push_back(qid_of(3, set, 2));
+    create_queues(one(single), 31);
+    create_queues(one(other), 15);
+    create_queues(one(closing), 15);
+    create_queues(one(full), 3);
+    create_queues(one(crowded), 15);
+    create_queues(one(parked), 15);
+    create_queues(mates, 15);
+    create_queues(crowd, 15);
+    reg_write(3, REG_MERGE_HOLD, 32'd255);
+    reg_write(3, REG_CNT_POSTS, 32'd0);
+
+    // an error behind two merged completions flushes them and no other queue's entry, and the
+    // next completion opens a new entry
+    queue_hold[single] = 1'b1;
+    queue_hold[other] = 1'b1;
+    send_and_dispatch(single, 4);
+    send_and_dispatch(other, 1);
+    cycles(20);
+    void'(complete_held_now(single, 15'd0));
+    void'(complete_held_now(other, 15'd0));
+    cycles(3);
+    void'(complete_held_now(single, 15'd0));
+    cycles(30);
+    expect_entries(single, 0, 1, "two completions within MERGE_HOLD");
+    void'(complete_held_now(single, 15'h0281));
+    expect_entries(single, 3, 40, "an error behind two merged completions");
+    void'(complete_held_now(single, 15'd0));
+    cycles(60);
+    expect_entries(single, 3, 1, "a completion after an error");
+    expect_entries(other, 0, 1, "a completion of another queue beside an error");
+    expect_entries(single, 4, 400, "a completion after an error");
+    expect_entries(other, 1, 400, "a completion of another queue beside an error");
+    expect_reg(3, REG_CNT_POSTS, 32'd4, "CNT_POSTS after an error behind two completions");
+    queue_hold[other] = 1'b0;
+
+    // back-to-back errors right behind a completion, one post each
+    send_and_dispatch(single, 5);
+    cycles(20);
+    void'(complete_held_now(single, 15'd0));
+    for (int index = 0; index < 3; index++) void'(complete_held_now(single, 15'h4002 + 15'(index)));
+    void'(complete_held_now(single, 15'd0));
+    expect_entries(single, 8, 40, "three errors back to back");
+    expect_entries(single, 9, 400, "a completion behind three errors");
+    expect_reg(3, REG_CNT_POSTS, 32'd9, "CNT_POSTS after three errors");
+    queue_hold[single] = 1'b0;
+
+    // an error around the cycle the entry of its queue is sealed by its hold
+    reg_write(3, REG_MERGE_HOLD, 32'd16);
+    queue_hold[single] = 1'b1;
+    for (int offset = -4; offset <= 4; offset++) begin
+      send_and_dispatch(single, 3);
+      void'(complete_held_now(single, 15'd0));
+      cycles(16 + offset);
+      void'(complete_held_now(single, 15'h0004));
+      void'(complete_held_now(single, 15'd0));
+      cycles(80);
+    end
+    queue_hold[single] = 1'b0;
+    settle(3000);
+
+    // an error behind a post that waits for the fill of its evicted queue
+    queue_hold[parked] = 1'b1;
+    send_and_dispatch(parked, 2);
+    for (int round = 0; round < 8 && fab_cached[parked]; round++) begin
+      foreach (mates[index]) send_capsules(mates[index], 1);
+      wait_idle(mates, 3000);
+    end
+    if (fab_cached[parked]) fail($sformatf("queue %0d stayed cached", parked));
+    fab_fill_hold[parked] = 1'b1;
+    void'(complete_held_now(parked, 15'd0));
+    for (int waited = 0; waited < 400 && !fab_cached[parked]; waited += 4) cycles(4);
+    void'(complete_held_now(parked, 15'h0281));
+    cycles(60);
+    expect_entries(parked, 0, 1, "an error behind a post that waits for a fill");
+    fab_fill_hold[parked] = 1'b0;
+    expect_entries(parked, 2, 200, "an error behind a post that waits for a fill");
+    queue_hold[parked] = 1'b0;
+    settle(3000);
+
+    // the last completion of a draining queue is an error, so the drain ends without the hold
+    reg_write(3, REG_MERGE_HOLD, 32'd255);
+    queue_hold[closing] = 1'b1;
+    send_and_dispatch(closing, 3);
+    admin_push(2, closing, 0);
+    cycles(60);
+    void'(complete_held_now(closing, 15'd0));
+    cycles(3);
+    void'(complete_held_now(closing, 15'd0));
+    cycles(30);
+    expect_entries(closing, 0, 1, "two completions of a draining queue");
+    void'(complete_held_now(closing, 15'h4002));
+    wait_invalid(closing, 80);
+    expect_entries(closing, 3, 40, "the last completion of a draining queue, an error");
+    queue_hold[closing] = 1'b0;
+    settle(3000);
+
+    // a reject flushes the entry of its queue and posts alone
+    create_queues(one(closing), 15);
+    queue_hold[closing] = 1'b1;
+    send_and_dispatch(closing, 2);
+    admin_push(2, closing, 0);
+    cycles(60);
+    void'(complete_held_now(closing, 15'd0));
+    cycles(30);
+    send_capsules(closing, 1);
+    expect_entries(closing, 2, 80, "a reject of a draining queue behind a merged completion");
+    void'(complete_held_now(closing, 15'd0));
+    wait_invalid(closing, 400);
+    queue_hold[closing] = 1'b0;
+    rejected = queue_rejected[full];
+    queue_hold[full] = 1'b1;
+    send_and_dispatch(full, 3);
+    cycles(20);
+    void'(complete_held_now(full, 15'd0));
+    cycles(30);
+    send_capsules(full, 1);
+    expect_entries(full, 2, 80, "a reject of a full SQ behind a merged completion");
+    if (queue_rejected[full] != rejected + 1) fail($sformatf("queue %0d: %0d rejects for a capsule to a full SQ", full, queue_rejected[full] - rejected));
+    queue_hold[full] = 1'b0;
+    void'(release_held(full, 2, 2));
+    settle(3000);
+
+    // an error that finds the merge buffer full waits for a place, then flushes its queue
+    queue_hold[crowded] = 1'b1;
+    send_and_dispatch(crowded, 2);
+    foreach (crowd[index]) begin
+      queue_hold[crowd[index]] = 1'b1;
+      send_and_dispatch(crowd[index], 1);
+    end
+    cycles(20);
+    foreach (crowd[index]) begin
+      void'(complete_held_now(crowd[index], 15'd0));
+      cycles(4);
+    end
+    void'(complete_held_now(crowded, 15'd0));
+    cycles(4);
+    void'(complete_held_now(crowded, 15'h0281));
+    expect_entries(crowded, 2, 80, "an error that finds the merge buffer full");
+    foreach (crowd[index]) queue_hold[crowd[index]] = 1'b0;
+    queue_hold[crowded] = 1'b0;
+    settle(3000);
+
+    // merging off: one post a completion, errors or not
+    reg_write(3, REG_CTRL, 32'd0);
+    reg_write(3, REG_CNT_POSTS, 32'd0);
+    queue_hold[single] = 1'b1;
+    send_and_dispatch(single, 6);
+    cycles(20);
+    for (int index = 0; index < 6; index++) void'(complete_held_now(single, index % 2 == 1 ? 15'h0004 : 15'd0));
+    queue_hold[single] = 1'b0;
+    settle(3000);
+    expect_reg(3, REG_CNT_POSTS, 32'd6, "CNT_POSTS with MERGE_EN low");
+    reg_write(3, REG_CTRL, 32'd1);
+
+    // a core reset with an error on its way into the buffer, then completions fold again
+    queue_hold[single] = 1'b1;
+    send_and_dispatch(single, 2);
+    cycles(20);
+    void'(complete_held_now(single, 15'd0));
+    cycles(3);
+    void'(complete_held_now(single, 15'h0281));
+    cycles(3);
+    core_reset(20);
+    wait_core_ready();
+    queue_hold[single] = 1'b0;
+    settle(3000);
+    create_queues(one(fresh), 15);
+    reg_write(3, REG_MERGE_HOLD, 32'd255);
+    reg_write(3, REG_CNT_POSTS, 32'd0);
+    queue_hold[fresh] = 1'b1;
+    send_and_dispatch(fresh, 3);
+    cycles(20);
+    void'(complete_held_now(fresh, 15'd0));
+    void'(complete_held_now(fresh, 15'd0));
+    cycles(60);
+    expect_entries(fresh, 0, 1, "two completions after a core reset");
+    void'(complete_held_now(fresh, 15'h0004));
+    expect_entries(fresh, 3, 40, "an error behind two completions after a core reset");
+    expect_reg(3, REG_CNT_POSTS, 32'd2, "CNT_POSTS after a core reset");
+    queue_hold[fresh] = 1'b0;
+    reg_write(3, REG_MERGE_HOLD, 32'd16);
+    settle(3000);
+    check_slice_counters(3);
+    finish_test();
+  endtask
+
   // each output held in turn, and the fewest fabric credits
 
   // creates of idle queues that exist, spread over a window, so that acknowledgements keep coming
@@ -2980,6 +3196,7 @@ module qpc_tb;
       "cold": test_cold();
       "drain": test_drain();
       "errors": test_errors();
+      "errors_eco": test_errors_eco();
       "backpressure": test_backpressure();
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
diff --git a/tb/qpc_tb_pkg.sv b/tb/qpc_tb_pkg.sv
index 2b488fa..91e1c4f 100644
--- a/tb/qpc_tb_pkg.sv
+++ b/tb/qpc_tb_pkg.sv
@@ -120,7 +120,7 @@ package qpc_tb_pkg;
 
   // revision of the design under test: base, or eco, where every entry with nonzero status posts
   // alone and first flushes the pending entry of its queue
-  string revision = "base";
+  string revision = "eco";
   bit    errors_alone = 1'b0;
 
   // queue contexts as the outputs have shown them
