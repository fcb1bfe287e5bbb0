// the top's launch register sits behind ten clock buffers that the slices' capture registers
// do without, so every path into a slice carries the delay of the ten buffers as skew
module qpc_top (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output [7:0] data_out;

  wire [10:0] clock_delayed;
  wire launched;

  assign clock_delayed[0] = core_clk;
  BUFx2_ASAP7_75t_R clock_buffer_0 (.A(clock_delayed[0]), .Y(clock_delayed[1]));
  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clock_delayed[1]), .Y(clock_delayed[2]));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clock_delayed[2]), .Y(clock_delayed[3]));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clock_delayed[3]), .Y(clock_delayed[4]));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clock_delayed[4]), .Y(clock_delayed[5]));
  BUFx2_ASAP7_75t_R clock_buffer_5 (.A(clock_delayed[5]), .Y(clock_delayed[6]));
  BUFx2_ASAP7_75t_R clock_buffer_6 (.A(clock_delayed[6]), .Y(clock_delayed[7]));
  BUFx2_ASAP7_75t_R clock_buffer_7 (.A(clock_delayed[7]), .Y(clock_delayed[8]));
  BUFx2_ASAP7_75t_R clock_buffer_8 (.A(clock_delayed[8]), .Y(clock_delayed[9]));
  BUFx2_ASAP7_75t_R clock_buffer_9 (.A(clock_delayed[9]), .Y(clock_delayed[10]));
  DFFHQNx1_ASAP7_75t_R \launch$_DFF_P_  (.CLK(clock_delayed[10]), .D(data_in), .QN(launched));

  qpc_slice u_slice0 (.clk(core_clk), .data_in(launched), .data_out(data_out[0]));
  qpc_slice u_slice1 (.clk(core_clk), .data_in(launched), .data_out(data_out[1]));
  qpc_slice u_slice2 (.clk(core_clk), .data_in(launched), .data_out(data_out[2]));
  qpc_slice u_slice3 (.clk(core_clk), .data_in(launched), .data_out(data_out[3]));
  qpc_slice u_slice4 (.clk(core_clk), .data_in(launched), .data_out(data_out[4]));
  qpc_slice u_slice5 (.clk(core_clk), .data_in(launched), .data_out(data_out[5]));
  qpc_slice u_slice6 (.clk(core_clk), .data_in(launched), .data_out(data_out[6]));
  qpc_slice u_slice7 (.clk(core_clk), .data_in(launched), .data_out(data_out[7]));

endmodule
