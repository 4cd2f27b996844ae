// ----------------------------------------------------------------------------
// pra_bank_result.v  Bucket overlay, fingerprint compare and result
// ----------------------------------------------------------------------------

module pra_bank_result (
    input              clk,
    input              rst,
    input              stage_valid,
    input      [14:0]  stage_fp,
    input      [3:0]   stage_sram,
    input      [7:0]   overlay_hit,
    input      [7:0]   overlay_used,
    input      [7:0]   overlay_claim,
    input      [511:0] sram_rdata,
    output reg         result_valid,
    output reg         result_claimed,
    output reg [2:0]   result_claim_slot,
    output reg         result_free,
    output reg [2:0]   result_free_slot
);

    function automatic [2:0] lowest_index;
        input [7:0] bits;
        integer i;
        begin
            lowest_index = 3'd0;
            for (i = 7; i >= 0; i = i - 1) begin
                if (bits[i]) begin
                    lowest_index = i[2:0];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Row of the probed SRAM
    // ------------------------------------------------------------------------

    wire [127:0] row;

    assign row = ({128{stage_sram[0]}} & sram_rdata[127:0])
               | ({128{stage_sram[1]}} & sram_rdata[255:128])
               | ({128{stage_sram[2]}} & sram_rdata[383:256])
               | ({128{stage_sram[3]}} & sram_rdata[511:384]);

    // ------------------------------------------------------------------------
    // Slot state after the overlay
    // ------------------------------------------------------------------------

    wire [7:0] used;
    wire [7:0] claim;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            wire stored_used;
            wire stored_claim;

            assign stored_used = row[16*s+15];
            assign stored_claim = (row[16*s +: 16] == {1'b1, stage_fp});
            assign used[s] = overlay_hit[s] ? overlay_used[s] : stored_used;
            assign claim[s] = overlay_hit[s] ? overlay_claim[s] : stored_claim;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Result registers
    // ------------------------------------------------------------------------

    // fields held at zero without a result
    always @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= stage_valid;
        end
    end

    always @(posedge clk) begin
        result_claimed <= stage_valid && (|claim);
        result_claim_slot <= stage_valid ? lowest_index(claim) : 3'd0;
        result_free <= stage_valid && !(&used);
        result_free_slot <= stage_valid ? lowest_index(~used) : 3'd0;
    end

endmodule
