module qpc_clock_mux (
    input  wire functional_clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire selected_clk
);

    wire functional_select;

    // The kit has no multiplexer cell, so an and-or gate selects the clock.
    // test_mode is static, so the select needs no glitch protection.
    INVx2_ASAP7_75t_R u_select (
        .A(test_mode),
        .Y(functional_select)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1(functional_clk),
        .A2(functional_select),
        .B1(scan_clk),
        .B2(test_mode),
        .Y(selected_clk)
    );

endmodule
