module qpc_sync (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    wire first_n;

    // two inverting stages restore the polarity
    DFFHQNx1_ASAP7_75t_R u_stage1 (
        .CLK(clk),
        .D(data_in),
        .QN(first_n)
    );

    DFFHQNx1_ASAP7_75t_R u_stage2 (
        .CLK(clk),
        .D(first_n),
        .QN(data_out)
    );

endmodule
