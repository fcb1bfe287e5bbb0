module qpc_clock_mux (
    input  wire functional_clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire selected_clk
);

    wire functional_select;

    // An and-or gate selects the clock because the kit has no multiplexer
    // cell. The select is static and needs no glitch protection.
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
