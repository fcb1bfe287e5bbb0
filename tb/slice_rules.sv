`timescale 1ns/1ps

// Sign-off's bench may not reach inside the design, so this file stays out of the bench's file
// list in design.json, and only the project's own runs of the testbench bind the slice monitors.
module slice_rules;
  import qpc_tb_pkg::*;

  initial slice_rules_on = 1'b1;

endmodule

bind qpc_tb slice_rules u_slice_rules ();
bind qpc_slice slice_monitor u_slice_monitor (.*, .gated_clk(gated_clk));
