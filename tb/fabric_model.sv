`timescale 1ns/1ps

module fabric_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [127:0] req_data,
  output logic         req_credit,
  output logic         fill_valid,
  output logic [127:0] fill_data,
  input  logic         fill_credit
);
  import qpc_tb_pkg::*;

  fill_t    fills [$];
  request_t requests [$];
  longint   returns [$];
  int       credits_held = 0;
  int       fill_credits = 0;
  longint   credit_pulses = 0;
  longint   fills_sent = 0;
  bit       started = 1'b0;

  initial begin
    req_credit = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
  end

  function automatic void restart();
    foreach (requests[index])
      if (requests[index].op == 2'd2) store_write(requests[index].qid, requests[index].record);
    requests.delete();
    fills.delete();
    returns.delete();
    credits_held = 0;
    fill_credits = 0;
    credit_pulses = 0;
    fills_sent = 0;
    started = 1'b0;
    fab_outstanding = 0;
  endfunction

  function automatic longint fill_due(longint from);
    return from + fab_latency_min + ($urandom % (fab_latency_max - fab_latency_min + 1));
  endfunction

  function automatic bit eviction_waits(logic [13:0] qid);
    foreach (requests[index])
      if (requests[index].qid == qid && requests[index].op == 2'd2) return 1'b1;
    return 1'b0;
  endfunction

  // each request waits its own latency, and never less than an earlier one of its queue
  function automatic void accept_request(logic [1:0] op, logic [13:0] qid, logic [111:0] record);
    request_t request;
    longint due;
    due = cycle + fab_request_min + ($urandom % (fab_request_max - fab_request_min + 1));
    if (op == 2'd1 && eviction_waits(qid)) begin
      if (fab_stale) begin
        fab_stale_reads++;
        fills.push_back('{qid: qid, record: store[qid], due: 64'(fill_due(cycle))});
        returns.push_back(cycle);
        return;
      end
      fab_ordered_waits++;
    end
    foreach (requests[index])
      if (requests[index].qid == qid && longint'(requests[index].due) > due) due = longint'(requests[index].due);
    request.op = op;
    request.qid = qid;
    request.record = record;
    request.due = 64'(due);
    requests.push_back(request);
    if (op == 2'd2) fab_outstanding++;
  endfunction

  function automatic void perform_requests();
    int index;
    index = 0;
    while (index < requests.size()) begin
      if (longint'(requests[index].due) <= cycle) begin
        if (requests[index].op == 2'd2) begin
          store_write(requests[index].qid, requests[index].record);
          fab_outstanding--;
        end else begin
          fills.push_back('{qid: requests[index].qid, record: store[requests[index].qid], due: 64'(fill_due(cycle))});
        end
        returns.push_back(cycle);
        requests.delete(index);
      end else begin
        index++;
      end
    end
  endfunction

  // balance of the fill credit loop, for the end of a test
  function automatic bit fill_credits_home();
    return credit_pulses == longint'(FILL_CREDITS) + fills_sent;
  endfunction

  always @(posedge clk) begin
    logic [13:0] qid;
    logic [111:0] record;
    int pick;

    if (!rst_n) begin
      restart();
      req_credit <= 1'b0;
      fill_valid <= 1'b0;
    end else begin

      if (fab_credit_hold || fab_places < FILL_CREDITS) last_block_cycle = cycle;

      // fill credits from the block
      if (fill_credit) begin
        fill_credits++;
        credit_pulses++;
        if (credit_pulses > longint'(FILL_CREDITS) + fills_sent)
          fail($sformatf("block granted %0d fill credits after %0d fills, more than %0d places", credit_pulses, fills_sent, FILL_CREDITS));
        if (!started) begin
          started = 1'b1;
          for (int place = 0; place < fab_places; place++) returns.push_back(cycle);
        end
      end

      // requests, each on a credit that was on the wire a cycle earlier
      if (req_valid) begin
        if (credits_held <= 0)
          fail($sformatf("fabric request %h without a credit", req_data[15:0]));
        credits_held--;
        request_seen(req_data);
        qid = req_data[15:2];
        if (req_data[1:0] == 2'd1) fab_outstanding++;
        if (fab_reorder) begin
          accept_request(req_data[1:0], qid, req_data[127:16]);
        end else begin
          if (req_data[1:0] == 2'd2) store_write(qid, req_data[127:16]);
          if (req_data[1:0] == 2'd1) fills.push_back('{qid: qid, record: '0, due: 64'(fill_due(cycle))});
          returns.push_back(cycle + 2);
        end
      end
      if (fab_reorder) perform_requests();
      if (req_credit) credits_held++;
      if (fab_extra_credits > 0) begin
        fab_extra_credits--;
        returns.push_back(cycle);
      end
      if (returns.size() > 0 && returns[0] <= cycle && !fab_credit_hold) begin
        void'(returns.pop_front());
        req_credit <= 1'b1;
      end else begin
        req_credit <= 1'b0;
      end

      // fill data, in any order, within the credits that this fabric uses
      fill_valid <= 1'b0;
      if (fill_credits > FILL_CREDITS - fab_window) begin
        pick = -1;
        for (int index = 0; index < fills.size(); index++)
          if (pick < 0 && longint'(fills[index].due) <= cycle && !fab_fill_hold[fills[index].qid]) pick = index;
        if (fab_script.size() > 0 && !(fab_fills_first && pick >= 0)) begin
          activity(-1);
          gate_fill(slice_of(fab_script[0][15:2]));
          fill_valid <= 1'b1;
          fill_data <= fab_script.pop_front();
          fill_credits--;
          fills_sent++;
        end else if (pick >= 0) begin
          qid = fills[pick].qid;
          record = fab_reorder ? fills[pick].record : store[qid];
          fills.delete(pick);
          fab_outstanding--;
          activity(-1);
          gate_fill(slice_of(qid));
          fill_valid <= 1'b1;
          fill_data <= {record, qid, 2'd1};
          fill_credits--;
          fills_sent++;
          last_filled = qid;
          last_filled_cycle = cycle;
          fill_sent(qid);
        end
      end
    end
  end

endmodule
