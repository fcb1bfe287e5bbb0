// eight chains of three scan flops in the slice's scan ports, with chain 5 cut before its
// second flop and the outputs of chains 2 and 3 exchanged
module qpc_slice (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire [2:0] chain0;
  wire [2:0] chain1;
  wire [2:0] chain2;
  wire [2:0] chain3;
  wire [2:0] chain4;
  wire [2:0] chain5;
  wire [2:0] chain6;
  wire [2:0] chain7;

  SDFHx1_ASAP7_75t_R flop_0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0[0]));
  SDFHx1_ASAP7_75t_R flop_0_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0[0]), .QN(chain0[1]));
  SDFHx1_ASAP7_75t_R flop_0_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0[1]), .QN(chain0[2]));
  SDFHx1_ASAP7_75t_R flop_1_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1[0]));
  SDFHx1_ASAP7_75t_R flop_1_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1[0]), .QN(chain1[1]));
  SDFHx1_ASAP7_75t_R flop_1_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1[1]), .QN(chain1[2]));
  SDFHx1_ASAP7_75t_R flop_2_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2[0]));
  SDFHx1_ASAP7_75t_R flop_2_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2[0]), .QN(chain2[1]));
  SDFHx1_ASAP7_75t_R flop_2_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2[1]), .QN(chain2[2]));
  SDFHx1_ASAP7_75t_R flop_3_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3[0]));
  SDFHx1_ASAP7_75t_R flop_3_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3[0]), .QN(chain3[1]));
  SDFHx1_ASAP7_75t_R flop_3_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3[1]), .QN(chain3[2]));
  SDFHx1_ASAP7_75t_R flop_4_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4[0]));
  SDFHx1_ASAP7_75t_R flop_4_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4[0]), .QN(chain4[1]));
  SDFHx1_ASAP7_75t_R flop_4_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4[1]), .QN(chain4[2]));
  SDFHx1_ASAP7_75t_R flop_5_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5[0]));
  SDFHx1_ASAP7_75t_R flop_5_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN(chain5[1]));
  SDFHx1_ASAP7_75t_R flop_5_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5[1]), .QN(chain5[2]));
  SDFHx1_ASAP7_75t_R flop_6_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6[0]));
  SDFHx1_ASAP7_75t_R flop_6_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6[0]), .QN(chain6[1]));
  SDFHx1_ASAP7_75t_R flop_6_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6[1]), .QN(chain6[2]));
  SDFHx1_ASAP7_75t_R flop_7_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7[0]));
  SDFHx1_ASAP7_75t_R flop_7_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7[0]), .QN(chain7[1]));
  SDFHx1_ASAP7_75t_R flop_7_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7[1]), .QN(chain7[2]));

  assign scan_out[0] = chain0[2];
  assign scan_out[1] = chain1[2];
  assign scan_out[2] = chain3[2];
  assign scan_out[3] = chain2[2];
  assign scan_out[4] = chain4[2];
  assign scan_out[5] = chain5[2];
  assign scan_out[6] = chain6[2];
  assign scan_out[7] = chain7[2];

endmodule
