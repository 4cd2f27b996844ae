// ----------------------------------------------------------------------------
// pra_bank_clear.v  Clear sequencer with its busy flag left unreset
// ----------------------------------------------------------------------------

module pra_bank_clear (
    input            clk,
    input            rst,
    input            start,
    output reg       busy,
    output reg [7:0] row
);

    // Planted fault: rst no longer sets busy, which then stays unknown
    // until the first clear_start.
    always @(posedge clk) begin
        if (start) begin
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
