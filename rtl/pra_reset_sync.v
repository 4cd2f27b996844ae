// ----------------------------------------------------------------------------
// pra_reset_sync.v  Reset synchroniser for one clock domain
// ----------------------------------------------------------------------------
module pra_reset_sync (
    input  clk,
    input  rst_n_in,
    output rst
);

// The scan flops have no asynchronous reset, so assertion also waits for
// two clock edges. The minimum reset length covers that.
reg stage_1;
reg stage_2;

always @(posedge clk) begin
    stage_1 <= rst_n_in;
    stage_2 <= stage_1;
end

assign rst = ~stage_2;

endmodule
