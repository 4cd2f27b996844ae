// ----------------------------------------------------------------------------
// pra_sram.v  Wrapper for one 256x128 single-port SRAM
// ----------------------------------------------------------------------------

module pra_sram (
    input          clk,
    input          enable,
    input          write,
    input  [7:0]   addr,
    input  [127:0] wdata,
    output [127:0] rdata
);

    fakeram_256x128 u_ram (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (write),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
