// ----------------------------------------------------------------------------
// pra_bank.v  Occupancy bank partition with four SRAMs
// ----------------------------------------------------------------------------

module pra_bank (
    input         clk,
    input         rst,
    input         clear_start,
    output        clear_busy,

    input         probe_valid_0,
    input  [9:0]  probe_bucket_0,
    input  [14:0] probe_fp_0,
    input  [2:0]  probe_tag_0,
    input         probe_valid_1,
    input  [9:0]  probe_bucket_1,
    input  [14:0] probe_fp_1,
    input  [2:0]  probe_tag_1,

    input         commit_valid_0,
    input         commit_op_0,
    input  [2:0]  commit_tag_0,
    input  [2:0]  commit_slot_0,
    input         commit_valid_1,
    input         commit_op_1,
    input  [2:0]  commit_tag_1,
    input  [2:0]  commit_slot_1,

    output        result_valid_0,
    output        result_claimed_0,
    output [2:0]  result_claim_slot_0,
    output        result_free_0,
    output [2:0]  result_free_slot_0,
    output        result_valid_1,
    output        result_claimed_1,
    output [2:0]  result_claim_slot_1,
    output        result_free_1,
    output [2:0]  result_free_slot_1,

    output        almost_full,
    output        idle,

    input         scan_en,
    input         test_mode,
    input  [3:0]  scan_in,
    output [3:0]  scan_out
);

    // The spine stops issuing two edges after almost_full rises. Commits
    // captured at the flag edge and the eight edges after it come from probes
    // issued before that, two per edge, so 18 positions must still be free.
    localparam DEPTH             = 32;
    localparam COMMITS_IN_FLIGHT = 18;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg        rst_q;
    reg        clear_start_q;
    reg [1:0]  probe_valid_q;
    reg [19:0] probe_bucket_q;
    reg [29:0] probe_fp_q;
    reg [5:0]  probe_tag_q;
    reg [1:0]  commit_valid_q;
    reg [1:0]  commit_op_q;
    reg [5:0]  commit_tag_q;
    reg [5:0]  commit_slot_q;

    always @(posedge clk) begin
        rst_q <= rst;
    end

    always @(posedge clk) begin
        if (rst_q) begin
            clear_start_q <= 1'b0;
            probe_valid_q <= 2'b00;
            commit_valid_q <= 2'b00;
        end else begin
            clear_start_q <= clear_start;
            probe_valid_q <= {probe_valid_1, probe_valid_0};
            commit_valid_q <= {commit_valid_1, commit_valid_0};
        end
    end

    always @(posedge clk) begin
        probe_bucket_q <= {probe_bucket_1, probe_bucket_0};
        probe_fp_q <= {probe_fp_1, probe_fp_0};
        probe_tag_q <= {probe_tag_1, probe_tag_0};
        commit_op_q <= {commit_op_1, commit_op_0};
        commit_tag_q <= {commit_tag_1, commit_tag_0};
        commit_slot_q <= {commit_slot_1, commit_slot_0};
    end

    // ------------------------------------------------------------------------
    // Tag table and commit records
    // ------------------------------------------------------------------------

    wire [19:0] commit_bucket;
    wire [29:0] commit_fp;
    wire [31:0] commit_entry;

    pra_bank_tag_table u_tag_table (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_valid  (probe_valid_q),
        .write_tag    (probe_tag_q),
        .write_bucket (probe_bucket_q),
        .write_fp     (probe_fp_q),
        .read_tag     (commit_tag_q),
        .read_bucket  (commit_bucket),
        .read_fp      (commit_fp)
    );

    // claim writes a valid entry, free writes zero
    assign commit_entry[15:0] = commit_op_q[0] ? 16'h0000 : {1'b1, commit_fp[14:0]};
    assign commit_entry[31:16] = commit_op_q[1] ? 16'h0000 : {1'b1, commit_fp[29:15]};

    // The formed records wait one cycle before they enter the buffer, so the
    // tag lookup stays off the buffer's load enables. Probes match them in
    // both cycles.
    reg [1:0]  staged_valid;
    reg [19:0] staged_bucket;
    reg [5:0]  staged_slot;
    reg [31:0] staged_entry;

    always @(posedge clk) begin
        if (rst_q || clear_start_q) begin
            staged_valid <= 2'b00;
        end else begin
            staged_valid <= commit_valid_q;
        end
    end

    always @(posedge clk) begin
        staged_bucket <= commit_bucket;
        staged_slot <= commit_slot_q;
        staged_entry <= commit_entry;
    end

    // ------------------------------------------------------------------------
    // Write buffer
    // ------------------------------------------------------------------------

    wire [DEPTH-1:0]    record_valid;
    wire [DEPTH*10-1:0] record_bucket;
    wire [DEPTH*3-1:0]  record_slot;
    wire [DEPTH*16-1:0] record_entry;
    wire [DEPTH-1:0]    record_remove;
    wire [4*DEPTH-1:0]  drain_remove;

    assign record_remove = drain_remove[0 +: DEPTH]
                         | drain_remove[DEPTH +: DEPTH]
                         | drain_remove[2*DEPTH +: DEPTH]
                         | drain_remove[3*DEPTH +: DEPTH];

    pra_bank_write_buffer #(
        .DEPTH             (DEPTH),
        .COMMITS_IN_FLIGHT (COMMITS_IN_FLIGHT)
    ) u_write_buffer (
        .clk           (clk),
        .rst           (rst_q),
        .flush         (clear_start_q),
        .scan_en       (scan_en),
        .arriving      (commit_valid_q),
        .insert_valid  (staged_valid),
        .insert_bucket (staged_bucket),
        .insert_slot   (staged_slot),
        .insert_entry  (staged_entry),
        .remove        (record_remove),
        .record_valid  (record_valid),
        .record_bucket (record_bucket),
        .record_slot   (record_slot),
        .record_entry  (record_entry),
        .almost_full   (almost_full),
        .idle          (idle)
    );

    // ------------------------------------------------------------------------
    // Probe lanes
    // ------------------------------------------------------------------------

    wire [511:0] sram_rdata;
    wire [1:0]   stage_valid;
    wire [29:0]  stage_fp;
    wire [7:0]   stage_sram;
    wire [15:0]  overlay_hit;
    wire [15:0]  overlay_used;
    wire [15:0]  overlay_claim;
    wire [1:0]   result_valid;
    wire [1:0]   result_claimed;
    wire [5:0]   result_claim_slot;
    wire [1:0]   result_free;
    wire [5:0]   result_free_slot;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            pra_bank_probe_match #(
                .DEPTH (DEPTH)
            ) u_match (
                .clk            (clk),
                .rst            (rst_q),
                .probe_valid    (probe_valid_q[lane]),
                .probe_bucket   (probe_bucket_q[10*lane +: 10]),
                .probe_fp       (probe_fp_q[15*lane +: 15]),
                .record_valid   (record_valid),
                .record_bucket  (record_bucket),
                .record_slot    (record_slot),
                .record_entry   (record_entry),
                .pending_valid  ({commit_valid_q, staged_valid}),
                .pending_bucket ({commit_bucket, staged_bucket}),
                .pending_slot   ({commit_slot_q, staged_slot}),
                .pending_entry  ({commit_entry, staged_entry}),
                .stage_valid    (stage_valid[lane]),
                .stage_fp       (stage_fp[15*lane +: 15]),
                .stage_sram     (stage_sram[4*lane +: 4]),
                .overlay_hit    (overlay_hit[8*lane +: 8]),
                .overlay_used   (overlay_used[8*lane +: 8]),
                .overlay_claim  (overlay_claim[8*lane +: 8])
            );

            pra_bank_result u_result (
                .clk               (clk),
                .rst               (rst_q),
                .stage_valid       (stage_valid[lane]),
                .stage_fp          (stage_fp[15*lane +: 15]),
                .stage_sram        (stage_sram[4*lane +: 4]),
                .overlay_hit       (overlay_hit[8*lane +: 8]),
                .overlay_used      (overlay_used[8*lane +: 8]),
                .overlay_claim     (overlay_claim[8*lane +: 8]),
                .sram_rdata        (sram_rdata),
                .result_valid      (result_valid[lane]),
                .result_claimed    (result_claimed[lane]),
                .result_claim_slot (result_claim_slot[3*lane +: 3]),
                .result_free       (result_free[lane]),
                .result_free_slot  (result_free_slot[3*lane +: 3])
            );
        end
    endgenerate

    assign result_valid_0 = result_valid[0];
    assign result_claimed_0 = result_claimed[0];
    assign result_claim_slot_0 = result_claim_slot[2:0];
    assign result_free_0 = result_free[0];
    assign result_free_slot_0 = result_free_slot[2:0];
    assign result_valid_1 = result_valid[1];
    assign result_claimed_1 = result_claimed[1];
    assign result_claim_slot_1 = result_claim_slot[5:3];
    assign result_free_1 = result_free[1];
    assign result_free_slot_1 = result_free_slot[5:3];

    // ------------------------------------------------------------------------
    // Clear sequencer
    // ------------------------------------------------------------------------

    wire [7:0] clear_row;

    pra_bank_clear u_clear (
        .clk   (clk),
        .rst   (rst_q),
        .start (clear_start_q),
        .busy  (clear_busy),
        .row   (clear_row)
    );

    // ------------------------------------------------------------------------
    // SRAMs with their drains
    // ------------------------------------------------------------------------

    // The SRAM goes to the clear first, then to a probe, then to its drain.
    // Two probes on one SRAM always name the same row.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_sram
            wire         lane_0_probe;
            wire         lane_1_probe;
            wire         probed;
            wire [7:0]   probe_row;
            wire         drain_enable;
            wire         drain_write;
            wire [7:0]   drain_addr;
            wire [127:0] drain_wdata;
            wire         sram_enable;
            wire         sram_write;
            wire [7:0]   sram_addr;

            assign lane_0_probe = probe_valid_q[0] && (probe_bucket_q[9:8] == k);
            assign lane_1_probe = probe_valid_q[1] && (probe_bucket_q[19:18] == k);
            assign probed = lane_0_probe || lane_1_probe;
            assign probe_row = lane_0_probe ? probe_bucket_q[7:0] : probe_bucket_q[17:10];

            pra_bank_drain #(
                .DEPTH (DEPTH),
                .SRAM  (k)
            ) u_drain (
                .clk           (clk),
                .rst           (rst_q),
                .clear         (clear_busy),
                .probed        (probed),
                .record_valid  (record_valid),
                .record_bucket (record_bucket),
                .record_slot   (record_slot),
                .record_entry  (record_entry),
                .sram_rdata    (sram_rdata[128*k +: 128]),
                .sram_enable   (drain_enable),
                .sram_write    (drain_write),
                .sram_addr     (drain_addr),
                .sram_wdata    (drain_wdata),
                .remove        (drain_remove[DEPTH*k +: DEPTH])
            );

            assign sram_enable = clear_busy || probed || drain_enable;
            assign sram_write = clear_busy || drain_write;
            assign sram_addr = clear_busy ? clear_row : (probed ? probe_row : drain_addr);

            pra_sram u_sram (
                .clk    (clk),
                .enable (sram_enable),
                .write  (sram_write),
                .addr   (sram_addr),
                .wdata  (drain_wdata),
                .rdata  (sram_rdata[128*k +: 128])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after synthesis. test_mode has no use in this
    // partition and is left unread.
    assign scan_out = 4'b0000;

endmodule
