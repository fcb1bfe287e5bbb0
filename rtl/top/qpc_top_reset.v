module qpc_top_reset (
    input  wire       clk,
    input  wire       core_reset,
    input  wire [7:0] init_done,
    output reg  [7:0] slice_reset,
    output reg  [3:0] column_reset,
    output reg        west_reset,
    output reg        east_reset,
    output reg        centre_reset,
    output reg  [7:0] slice_done,
    output reg        all_done
);

    reg [7:0] slice_reset_first;
    reg [3:0] column_reset_first;
    reg       west_reset_first;
    reg       east_reset_first;
    reg       centre_reset_first;

    // core_reset asserts at any point in the cycle, so every copy is the
    // second flop of a chain of its own. Each first flop has a whole cycle to
    // settle and feeds nothing else. Synthesis must keep the chains apart
    // although they are equal.
    always @(posedge clk) begin
        slice_reset_first <= {8{core_reset}};
        column_reset_first <= {4{core_reset}};
        west_reset_first <= core_reset;
        east_reset_first <= core_reset;
        centre_reset_first <= core_reset;
    end

    // one copy for each slice and region keeps the reset off the long wires
    always @(posedge clk) begin
        slice_reset <= slice_reset_first;
        column_reset <= column_reset_first;
        west_reset <= west_reset_first;
        east_reset <= east_reset_first;
        centre_reset <= centre_reset_first;
    end

    always @(posedge clk) begin
        if (centre_reset) begin
            slice_done <= 8'd0;
            all_done <= 1'b0;
        end else begin
            slice_done <= init_done;
            all_done <= &slice_done;
        end
    end

endmodule
