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

    // One copy for each slice and region keeps the reset off the long wires.
    // Synthesis must keep the copies apart although they are equal.
    always @(posedge clk) begin
        slice_reset <= {8{core_reset}};
        column_reset <= {4{core_reset}};
        west_reset <= core_reset;
        east_reset <= core_reset;
        centre_reset <= core_reset;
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
