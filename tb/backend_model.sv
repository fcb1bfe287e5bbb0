`timescale 1ns/1ps

module backend_model (
  input  logic         clk,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data
);
  import qpc_tb_pkg::*;

  longint first_seen = 0;
  bit was_waiting = 1'b0;

  initial begin
    cmd_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    was_waiting = 1'b0;
  end

  function automatic logic [14:0] draw_status();
    if (($urandom % 100) < be_error_percent) return 15'(($urandom % 32'h7ffe) + 1);
    return 15'd0;
  endfunction

  function automatic bit next_completion(output logic [127:0] data);
    int pick;
    if (be_script.size() > 0) begin
      data = be_script.pop_front();
      return 1'b1;
    end
    pick = -1;
    for (int index = 0; index < be_jobs.size(); index++)
      if (longint'(be_jobs[index].due) <= cycle && (pick < 0 || be_jobs[index].due < be_jobs[pick].due)) pick = index;
    if (pick < 0) return 1'b0;
    data = completion_word(be_jobs[pick]);
    be_jobs.delete(pick);
    return 1'b1;
  endfunction

  function automatic bit completions_waiting();
    if (cpl_valid && !cpl_ready) return 1'b1;
    if (be_script.size() > 0) return 1'b1;
    foreach (be_jobs[index])
      if (longint'(be_jobs[index].due) <= cycle) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    logic [127:0] data;
    job_t job;
    bit holding;

    // commands
    if (cmd_valid && !was_waiting) first_seen = cycle;
    if (cmd_valid && cmd_ready) begin
      command_seen(cmd_data, first_seen);
      job.tag = cmd_data[11:0];
      job.qid = cmd_data[29:16];
      job.status = draw_status();
      job.dw0 = $urandom;
      job.due = 64'(cycle + be_latency_min + ($urandom % (be_latency_max - be_latency_min + 1)));
      if (be_hold_all || queue_hold[job.qid])
        be_held.push_back(job);
      else
        be_jobs.push_back(job);
    end
    was_waiting = cmd_valid && !cmd_ready;
    // a backend that frees command space only as its completions are taken
    if (be_cmd_after_cpl && completions_waiting())
      cmd_ready <= 1'b0;
    else
      cmd_ready <= !cmd_block && (($urandom % 100) < cmd_ready_percent);

    // completions
    holding = cpl_valid;
    if (cpl_valid && cpl_ready) begin
      completion_accepted(cpl_data);
      holding = 1'b0;
    end
    if (!holding) begin
      if (next_completion(data)) begin
        cpl_valid <= 1'b1;
        cpl_data <= data;
      end else begin
        cpl_valid <= 1'b0;
      end
    end
  end

endmodule
