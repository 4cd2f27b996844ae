// ----------------------------------------------------------------------------
// pra_clock_mux.v  Scan clock select at a clock tree root
// ----------------------------------------------------------------------------
module pra_clock_mux (
    input  clk,
    input  scan_clk,
    input  test_mode,
    output clk_out
);

// Built from kit cells, so that synthesis cannot merge the two clocks into
// one gate with a clk & scan_clk term. Each clock then passes only while
// test_mode selects it.
wire functional;

INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional)
);

AO22x2_ASAP7_75t_R u_select_ao (
    .A1 (clk),
    .A2 (functional),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
);

endmodule
