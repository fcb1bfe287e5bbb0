// the tag memory as it would be if the reset walk's writes never landed: every read gives x
module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
