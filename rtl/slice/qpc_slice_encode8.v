module qpc_slice_encode8 (
  input  wire [7:0] one_hot,
  output wire       found,
  output wire [2:0] index
);

  assign found = |one_hot;

  assign index[0] = one_hot[1] | one_hot[3] | one_hot[5] | one_hot[7];
  assign index[1] = one_hot[2] | one_hot[3] | one_hot[6] | one_hot[7];
  assign index[2] = one_hot[4] | one_hot[5] | one_hot[6] | one_hot[7];

endmodule
