module qpc_top_merge_end #(
    parameter WIDTH = 128
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               port_reset,
    input  wire [3:0]         column_valid,
    input  wire [4*WIDTH-1:0] column_data,
    output reg  [3:0]         column_taken,
    output wire               out_valid,
    input  wire               out_ready,
    output reg  [WIDTH-1:0]   out_data,
    output wire               out_taken
);

    wire [3:0]       eligible;
    wire             grant_valid;
    wire [1:0]       grant_index;
    wire [WIDTH-1:0] selected;
    wire             out_free;
    reg              valid_register;
    reg              skid_valid;
    reg  [WIDTH-1:0] skid_data;

    // A column sees its grant one cycle late. Its valid is stale in that
    // cycle and must not be granted again.
    assign eligible = column_valid & ~column_taken;

    qpc_top_round_robin u_arbiter (
        .clk(clk),
        .rst(rst),
        .request(eligible),
        .enable(~skid_valid),
        .grant_valid(grant_valid),
        .grant_index(grant_index)
    );

    assign selected = column_data[grant_index * WIDTH +: WIDTH];

    always @(posedge clk) begin
        if (rst)
            column_taken <= 4'd0;
        else
            column_taken <= grant_valid ? 4'd1 << grant_index : 4'd0;
    end

    // port register and one skid place, which keep out_ready off the arbiter
    assign out_free = ~valid_register | out_ready;

    always @(posedge clk) begin
        if (rst)
            valid_register <= 1'b0;
        else if (out_free)
            valid_register <= skid_valid | grant_valid;
    end

    // closed at once by port_reset, and by rst until the register is cleared
    assign out_valid = valid_register & ~port_reset & ~rst;

    // The register empties on out_ready whether or not the gate is open.
    // out_taken follows the register, not the gate, so that port_reset
    // reaches no flop through it.
    assign out_taken = valid_register & out_ready;

    always @(posedge clk) begin
        if (rst)
            skid_valid <= 1'b0;
        else if (out_free)
            skid_valid <= 1'b0;
        else if (grant_valid)
            skid_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (out_free & skid_valid)
            out_data <= skid_data;
        else if (out_free & grant_valid)
            out_data <= selected;
        if (~out_free & grant_valid)
            skid_data <= selected;
    end

endmodule
