module qpc_slice_shift_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4,
  parameter INDEX_BITS = 2
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  push,
  input  wire [WIDTH-1:0]      push_data,
  input  wire                  pop,
  output wire                  head_valid,
  output wire [WIDTH-1:0]      head_data,
  output reg  [INDEX_BITS:0]   count
);

  // entries shift toward entry 0 on a pop, so the head comes from a register
  reg  [WIDTH-1:0]    storage [0:DEPTH-1];
  wire [INDEX_BITS:0] slot;
  integer             i;

  assign head_valid = (count != {(INDEX_BITS+1){1'b0}});
  assign head_data = storage[0];
  assign slot = pop ? count - 1'b1 : count;

  always @(posedge clk) begin
    if (rst) begin
      count <= {(INDEX_BITS+1){1'b0}};
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (push && slot == i[INDEX_BITS:0]) begin
        storage[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        storage[i] <= storage[i + 1];
      end
    end
  end

endmodule
