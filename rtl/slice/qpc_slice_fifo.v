module qpc_slice_fifo #(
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

  reg [WIDTH-1:0]      storage [0:DEPTH-1];
  reg [INDEX_BITS-1:0] read_index;
  reg [INDEX_BITS-1:0] write_index;

  assign head_valid = (count != {(INDEX_BITS+1){1'b0}});
  assign head_data = storage[read_index];

  always @(posedge clk) begin
    if (rst) begin
      read_index <= {INDEX_BITS{1'b0}};
      write_index <= {INDEX_BITS{1'b0}};
      count <= {(INDEX_BITS+1){1'b0}};
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (push) begin
      storage[write_index] <= push_data;
    end
  end

endmodule
