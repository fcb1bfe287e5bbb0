module qpc_reset_sync (
    input  wire clk,
    input  wire reset_n,
    output wire reset
);

    wire released;

    // Stage one presets and stage two clears, because the cell has only an
    // inverted output. reset is high from the assertion of reset_n until the
    // second edge after its release.
    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .CLK(clk),
        .D(1'b0),
        .SETN(reset_n),
        .RESETN(1'b1),
        .QN(released)
    );

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
        .CLK(clk),
        .D(released),
        .SETN(1'b1),
        .RESETN(reset_n),
        .QN(reset)
    );

endmodule
