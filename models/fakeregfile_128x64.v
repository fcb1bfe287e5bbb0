module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  reg        probe;
  integer    i;

  // a two-state simulator cannot hold x, so power-up contents there are ~address
  initial begin
    probe = 1'bx;
    for (i = 0; i < 128; i = i + 1) begin
      mem[i] = (probe === 1'bx) ? {64{1'bx}} : ~{32'd0, i};
    end
    rdata_out = (probe === 1'bx) ? {64{1'bx}} : {64{1'b1}};
  end

  // a read and a write of one address on one edge give x, or ~address where
  // x cannot be held, because the macro does not define that read
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= (probe === 1'bx) ? {64{1'bx}} : ~{57'd0, raddr_in};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

endmodule
