module qpc_slice_credit #(
  parameter PLACES = 4,
  parameter COUNT_BITS = 3
) (
  input  wire clk,
  input  wire rst,
  input  wire enable,
  input  wire take,
  output reg  credit,
  output wire busy
);

  reg  [COUNT_BITS-1:0] owed;
  wire                  grant;

  // the grants of every place wait for the reset walk, so no credit leaves while
  // the tag array is still being cleared
  assign grant = enable & ((owed != {COUNT_BITS{1'b0}}) | take);
  assign busy = credit | (owed != {COUNT_BITS{1'b0}});

  always @(posedge clk) begin
    if (rst) begin
      owed <= PLACES[COUNT_BITS-1:0];
      credit <= 1'b0;
    end else begin
      owed <= owed + {{(COUNT_BITS-1){1'b0}}, take} - {{(COUNT_BITS-1){1'b0}}, grant};
      credit <= grant;
    end
  end

endmodule
