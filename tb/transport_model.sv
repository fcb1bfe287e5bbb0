`timescale 1ns/1ps

module transport_model (
  input  logic         clk,
  output logic         cap_valid,
  input  logic         cap_ready,
  output logic [127:0] cap_data,
  input  logic         cqe_valid,
  output logic         cqe_ready,
  input  logic [127:0] cqe_data
);
  import qpc_tb_pkg::*;

  initial begin
    cap_valid = 1'b0;
    cap_data = '0;
    cqe_ready = 1'b0;
  end

  function automatic logic [127:0] make_capsule(logic [13:0] qid);
    logic [127:0] data;
    data[15:0] = queue_next_cid[qid];
    data[29:16] = qid;
    data[31:30] = cap_noise ? 2'($urandom) : 2'd0;
    data[127:32] = {$urandom, $urandom, $urandom};
    queue_next_cid[qid] = queue_next_cid[qid] + 16'd1;
    return data;
  endfunction

  // a queue may take one more capsule while the host still has room in its SQ
  function automatic bit has_room(int qid);
    return queue_open[qid] && queue_state[qid] == STATE_ACTIVE && inflight_high(qid) < int'(queue_depth[qid]);
  endfunction

  function automatic bit next_capsule(output logic [127:0] data);
    int qid;
    if (cap_script.size() > 0) begin
      if (longint'(cap_script[0].not_before) > cycle) return 1'b0;
      data = make_capsule(cap_script.pop_front().qid);
      return 1'b1;
    end
    if (cap_rate == 0 || cap_pool.size() == 0) return 1'b0;
    if (($urandom % 100) >= cap_rate) return 1'b0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (cap_cold_pool.size() > 0 && ($urandom % 1000) < cap_cold_permille)
        qid = cap_cold_pool[$urandom % cap_cold_pool.size()];
      else
        qid = cap_pool[$urandom % cap_pool.size()];
      if (has_room(qid)) begin
        data = make_capsule(14'(qid));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    logic [127:0] data;
    bit holding;

    holding = cap_valid;
    if (cap_valid && cap_ready) begin
      capsule_accepted(cap_data);
      holding = 1'b0;
    end
    if (!holding) begin
      if (next_capsule(data)) begin
        cap_valid <= 1'b1;
        cap_data <= data;
      end else begin
        cap_valid <= 1'b0;
      end
    end

    if (cqe_valid && cqe_ready) entry_seen(cqe_data);
    cqe_ready <= !cqe_block && (($urandom % 100) < cqe_ready_percent);
  end

endmodule
