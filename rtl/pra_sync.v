// ----------------------------------------------------------------------------
// pra_sync.v  Two-flop synchroniser with synchronous reset
// ----------------------------------------------------------------------------
module pra_sync #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = 0
) (
    input              clk,
    input              rst,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

reg [WIDTH-1:0] stage_1;
reg [WIDTH-1:0] stage_2;

always @(posedge clk) begin
    if (rst) begin
        stage_1 <= RESET_VALUE;
        stage_2 <= RESET_VALUE;
    end else begin
        stage_1 <= d;
        stage_2 <= stage_1;
    end
end

assign q = stage_2;

endmodule
