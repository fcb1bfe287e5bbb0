module qpc_top_fill (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_reset,
    input  wire         enable,
    input  wire         port_valid,
    input  wire [127:0] port_data,
    output wire         port_credit,
    output reg  [7:0]   slice_valid,
    output wire [511:0] column_data
);

    localparam FILL_CREDITS = 4'd8;

    reg          port_valid_q;
    reg  [127:0] port_data_q;
    wire [2:0]   port_slice;
    wire         forward;
    wire [7:0]   forward_slice;
    reg  [127:0] column_register [0:3];
    reg          started;
    reg          credit_register;
    reg  [3:0]   owed;
    wire         give;
    wire [3:0]   grant;

    integer index;

    // port registers
    always @(posedge clk) begin
        port_valid_q <= port_valid;
        port_data_q <= port_data;
    end

    qpc_top_hash u_hash (
        .qid(port_data_q[15:2]),
        .slice(port_slice)
    );

    // A fill beat goes to its slice at once and never waits, because a slice
    // holds a place for every fill it has requested.
    assign forward = port_valid_q & enable;
    assign forward_slice = forward ? 8'd1 << port_slice : 8'd0;

    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (forward_slice[index] | forward_slice[index + 4])
                column_register[index] <= port_data_q;
        end
    end

    always @(posedge clk) begin
        if (rst)
            slice_valid <= 8'd0;
        else
            slice_valid <= forward_slice;
    end

    assign column_data = {column_register[3], column_register[2], column_register[1], column_register[0]};

    // fill credits, all of them once the walk is done, then one per beat forwarded
    assign give = owed != 4'd0;
    assign grant = enable & ~started ? FILL_CREDITS : 4'd0;

    always @(posedge clk) begin
        if (rst) begin
            started <= 1'b0;
            owed <= 4'd0;
        end else begin
            started <= enable;
            owed <= owed + grant + {3'd0, forward} - {3'd0, give};
        end
    end

    always @(posedge clk) begin
        if (rst)
            credit_register <= 1'b0;
        else
            credit_register <= give;
    end

    // closed at once by port_reset, and by rst until the register is cleared
    assign port_credit = credit_register & ~port_reset & ~rst;

endmodule
