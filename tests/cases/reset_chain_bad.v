module reset_case (clk, rst_n, in_valid, out_ready, out_valid);
  input clk;
  input rst_n;
  input in_valid;
  output out_ready;
  output out_valid;
  wire released;
  wire reset;
  wire reset_n;
  wire first_n;
  wire first;
  wire second_n;
  wire copy_n;
  wire count_next;
  wire count_n;
  wire valid_next;
  wire valid_n;
  wire ready_n;

  // synchronizer
  DFFASRHQNx1_ASAP7_75t_R u_sync_stage1 (
    .CLK(clk),
    .D(1'b0),
    .SETN(rst_n),
    .RESETN(1'b1),
    .QN(released)
  );
  DFFASRHQNx1_ASAP7_75t_R u_sync_stage2 (
    .CLK(clk),
    .D(released),
    .SETN(1'b1),
    .RESETN(rst_n),
    .QN(reset)
  );
  INVx1_ASAP7_75t_R u_reset_inverter (
    .A(reset),
    .Y(reset_n)
  );

  // the first flop of the chain also feeds a copy
  DFFHQNx1_ASAP7_75t_R u_reset_first (
    .CLK(clk),
    .D(reset),
    .QN(first_n)
  );
  INVx1_ASAP7_75t_R u_first_inverter (
    .A(first_n),
    .Y(first)
  );
  DFFHQNx1_ASAP7_75t_R u_reset_second (
    .CLK(clk),
    .D(first),
    .QN(second_n)
  );
  DFFHQNx1_ASAP7_75t_R u_reset_copy (
    .CLK(clk),
    .D(first),
    .QN(copy_n)
  );

  // the synchronizer output in a synchronous reset term
  NOR2x1_ASAP7_75t_R u_count_reset (
    .A(reset),
    .B(count_n),
    .Y(count_next)
  );
  DFFHQNx1_ASAP7_75t_R u_count (
    .CLK(clk),
    .D(count_next),
    .QN(count_n)
  );

  // an output register cleared by the synchronizer output
  AND2x2_ASAP7_75t_R u_valid_clear (
    .A(in_valid),
    .B(reset_n),
    .Y(valid_next)
  );
  DFFHQNx1_ASAP7_75t_R u_valid (
    .CLK(clk),
    .D(valid_next),
    .QN(valid_n)
  );
  INVx1_ASAP7_75t_R u_valid_output (
    .A(valid_n),
    .Y(out_valid)
  );

  // a ready closed at once by the synchronizer output
  DFFHQNx1_ASAP7_75t_R u_ready (
    .CLK(clk),
    .D(second_n),
    .QN(ready_n)
  );
  NOR2x1_ASAP7_75t_R u_ready_gate (
    .A(ready_n),
    .B(reset),
    .Y(out_ready)
  );
endmodule
