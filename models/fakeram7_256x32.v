module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] mem [0:255];
  reg        probe;
  integer    i;

  // a two-state simulator cannot hold x, so power-up contents there are ~address
  initial begin
    probe = 1'bx;
    for (i = 0; i < 256; i = i + 1) begin
      mem[i] = (probe === 1'bx) ? {32{1'bx}} : ~i[31:0];
    end
    rd_out = (probe === 1'bx) ? {32{1'bx}} : {32{1'b1}};
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
