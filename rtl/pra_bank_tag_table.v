// ----------------------------------------------------------------------------
// pra_bank_tag_table.v  Bucket and fingerprint of every probe in flight
// ----------------------------------------------------------------------------

module pra_bank_tag_table (
    input         clk,
    input         scan_en,
    input  [1:0]  write_valid,
    input  [5:0]  write_tag,
    input  [19:0] write_bucket,
    input  [29:0] write_fp,
    input  [5:0]  read_tag,
    output [19:0] read_bucket,
    output [29:0] read_fp
);

    // ------------------------------------------------------------------------
    // Entries, one clock gate each
    // ------------------------------------------------------------------------

    wire [399:0] stored_all;

    genvar lane;
    genvar tag;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            for (tag = 0; tag < 8; tag = tag + 1) begin : g_entry
                wire       load;
                wire       gated_clk;
                reg [24:0] stored;

                assign load = write_valid[lane] && (write_tag[3*lane +: 3] == tag);

                pra_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (load),
                    .test_enable (scan_en),
                    .gated_clk   (gated_clk)
                );

                always @(posedge gated_clk) begin
                    stored <= {write_bucket[10*lane +: 10], write_fp[15*lane +: 15]};
                end

                assign stored_all[25*(8*lane+tag) +: 25] = stored;
            end

            // lookup for the lane's commit
            wire [199:0] lane_entries;
            wire [24:0]  selected;

            assign lane_entries = stored_all[200*lane +: 200];
            assign selected = lane_entries[25*read_tag[3*lane +: 3] +: 25];
            assign read_bucket[10*lane +: 10] = selected[24:15];
            assign read_fp[15*lane +: 15] = selected[14:0];
        end
    endgenerate

endmodule
