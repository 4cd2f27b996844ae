// ----------------------------------------------------------------------------
// pra_bank_clear.v  Row sequencer for the SRAM clear
// ----------------------------------------------------------------------------

module pra_bank_clear (
    input            clk,
    input            rst,
    input            start,
    output reg       busy,
    output reg [7:0] row
);

    // The last row is written in the cycle that lowers busy, and the row
    // counter wraps back to zero at the same edge.
    always @(posedge clk) begin
        if (rst || start) begin
            busy <= 1'b1;
            row <= 8'd0;
        end else if (busy) begin
            row <= row + 8'd1;
            if (row == 8'hff) begin
                busy <= 1'b0;
            end
        end
    end

endmodule
