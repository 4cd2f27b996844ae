// ----------------------------------------------------------------------------
// pra_clock_mux.v  Scan clock select at a clock tree root
// ----------------------------------------------------------------------------
module pra_clock_mux (
    input  clk,
    input  scan_clk,
    input  test_mode,
    output clk_out
);

assign clk_out = test_mode ? scan_clk : clk;

endmodule
