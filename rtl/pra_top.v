// ----------------------------------------------------------------------------
// pra_top.v  Quzhou-PRA slice top with spine and banks
// ----------------------------------------------------------------------------
module pra_top #(
    parameter NUM_BANKS = 8
) (
    input          clk,
    input          rst_n,

    input          req0_valid,
    output         req0_ready,
    input  [127:0] req0_data,
    input          req1_valid,
    output         req1_ready,
    input  [127:0] req1_data,

    output         gnt0_valid,
    input          gnt0_ready,
    output [63:0]  gnt0_data,
    output         gnt1_valid,
    input          gnt1_ready,
    output [63:0]  gnt1_data,

    input          ring_clk,
    input          ring_rst_n,
    input  [7:0]   ring_in_data,
    input          ring_in_frame,
    output [7:0]   ring_out_data,
    output         ring_out_frame,
    input  [3:0]   slice_id,

    input          scan_clk,
    input          test_mode,
    input          scan_en,
    input  [5:0]   scan_in,
    output [5:0]   scan_out
);

// A block holds 2 x NUM_BANKS ports, so fewer banks need a 13-bit block index.
localparam BLOCK_W   = (NUM_BANKS >= 8) ? 12 : 13;
localparam CONTEXT_W = 43 + NUM_BANKS * BLOCK_W;
localparam CARRY_W   = CONTEXT_W + NUM_BANKS * 25;

// ----------------------------------------------------------------------------
// Clocks and resets
// ----------------------------------------------------------------------------
wire core_clk;
wire ring_tree_clk;
wire rst;
wire ring_rst;

pra_clock_mux u_core_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
);

pra_clock_mux u_ring_clock_mux (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_tree_clk)
);

pra_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (rst_n),
    .rst      (rst)
);

pra_reset_sync u_ring_reset_sync (
    .clk      (ring_tree_clk),
    .rst_n_in (ring_rst_n),
    .rst      (ring_rst)
);

// ----------------------------------------------------------------------------
// Configuration and register ring
// ----------------------------------------------------------------------------
wire                 enable;
wire [11:0]          port_base;
wire [12:0]          port_blocks;
wire [63:0]          key;
wire                 intake_hold;
wire                 clear_start;
wire [NUM_BANKS-1:0] clear_busy_seen;
wire                 pipe_idle;
wire                 in_reset;

wire [1:0]           event_granted;
wire [1:0]           event_refused;
wire [1:0]           event_released;
wire [1:0]           event_not_found;
wire [1:0]           event_rejected;
wire                 event_hold;
wire [NUM_BANKS-1:0] occupancy_up_0;
wire [NUM_BANKS-1:0] occupancy_up_1;
wire [NUM_BANKS-1:0] occupancy_down_0;
wire [NUM_BANKS-1:0] occupancy_down_1;

wire                 ring_req;
wire                 ring_write;
wire [7:0]           ring_addr;
wire [31:0]          ring_wdata;
wire                 ring_ack;
wire [7:0]           ring_status;
wire [31:0]          ring_rdata;

pra_config #(
    .NUM_BANKS (NUM_BANKS)
) u_config (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .enable          (enable),
    .port_base       (port_base),
    .port_blocks     (port_blocks),
    .key             (key),
    .intake_hold     (intake_hold),
    .clear_start     (clear_start),
    .bank_clear_busy (clear_busy_seen),
    .pipe_idle       (pipe_idle),
    .event_granted   (event_granted),
    .event_refused   (event_refused),
    .event_released  (event_released),
    .event_not_found (event_not_found),
    .event_rejected  (event_rejected),
    .event_hold      (event_hold),
    .occ_inc_0       (occupancy_up_0),
    .occ_inc_1       (occupancy_up_1),
    .occ_dec_0       (occupancy_down_0),
    .occ_dec_1       (occupancy_down_1),
    .in_reset        (in_reset),
    .ring_req        (ring_req),
    .ring_write      (ring_write),
    .ring_addr       (ring_addr),
    .ring_wdata      (ring_wdata),
    .ring_ack        (ring_ack),
    .ring_status     (ring_status),
    .ring_rdata      (ring_rdata)
);

pra_ring_node u_ring_node (
    .ring_clk      (ring_tree_clk),
    .ring_rst      (ring_rst),
    .slice_id      (slice_id),
    .in_data       (ring_in_data),
    .in_frame      (ring_in_frame),
    .out_data      (ring_out_data),
    .out_frame     (ring_out_frame),
    .core_req      (ring_req),
    .core_write    (ring_write),
    .core_addr     (ring_addr),
    .core_wdata    (ring_wdata),
    .core_ack      (ring_ack),
    .core_status   (ring_status),
    .core_rdata    (ring_rdata),
    .core_in_reset (in_reset)
);

// ----------------------------------------------------------------------------
// Request lanes
// ----------------------------------------------------------------------------
wire         take_0;
wire         take_1;
wire         grant_sent_0;
wire         grant_sent_1;
wire         head_valid_0;
wire         head_valid_1;
wire [129:0] head_data_0;
wire [129:0] head_data_1;
wire [1:0]   lane_idle;

pra_intake u_intake_0 (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .req_valid   (req0_valid),
    .req_ready   (req0_ready),
    .req_data    (req0_data),
    .key         (key),
    .intake_hold (intake_hold),
    .take        (take_0),
    .grant_sent  (grant_sent_0),
    .head_valid  (head_valid_0),
    .head_data   (head_data_0),
    .lane_idle   (lane_idle[0])
);

pra_intake u_intake_1 (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .req_valid   (req1_valid),
    .req_ready   (req1_ready),
    .req_data    (req1_data),
    .key         (key),
    .intake_hold (intake_hold),
    .take        (take_1),
    .grant_sent  (grant_sent_1),
    .head_valid  (head_valid_1),
    .head_data   (head_data_1),
    .lane_idle   (lane_idle[1])
);

// ----------------------------------------------------------------------------
// Hash stage
// ----------------------------------------------------------------------------
wire                         issue_0;
wire                         issue_1;

wire                         held_valid_0;
wire [1:0]                   held_opcode_0;
wire                         held_outside_0;
wire [2:0]                   held_release_bank_0;
wire                         held_release_half_0;
wire [9:0]                   held_release_bucket_0;
wire                         held_own_half_0;
wire                         half_0;
wire [31:0]                  held_fields_0;
wire [2:0]                   held_rotation_0;
wire [NUM_BANKS*10-1:0]      held_bucket_0;
wire [NUM_BANKS*15-1:0]      held_fp_0;
wire [NUM_BANKS*BLOCK_W-1:0] held_offset_0;
wire [11:0]                  held_base_0;

wire                         held_valid_1;
wire [1:0]                   held_opcode_1;
wire                         held_outside_1;
wire [2:0]                   held_release_bank_1;
wire                         held_release_half_1;
wire [9:0]                   held_release_bucket_1;
wire                         held_own_half_1;
wire                         half_1;
wire [31:0]                  held_fields_1;
wire [2:0]                   held_rotation_1;
wire [NUM_BANKS*10-1:0]      held_bucket_1;
wire [NUM_BANKS*15-1:0]      held_fp_1;
wire [NUM_BANKS*BLOCK_W-1:0] held_offset_1;
wire [11:0]                  held_base_1;

pra_hash #(
    .NUM_BANKS (NUM_BANKS),
    .BLOCK_W   (BLOCK_W)
) u_hash_0 (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .head_valid          (head_valid_0),
    .head_data           (head_data_0),
    .take                (take_0),
    .issue               (issue_0),
    .port_base           (port_base),
    .port_blocks         (port_blocks),
    .held_valid          (held_valid_0),
    .held_opcode         (held_opcode_0),
    .held_outside        (held_outside_0),
    .held_release_bank   (held_release_bank_0),
    .held_release_half   (held_release_half_0),
    .held_release_bucket (held_release_bucket_0),
    .held_own_half       (held_own_half_0),
    .held_fields         (held_fields_0),
    .held_rotation       (held_rotation_0),
    .held_offset         (held_offset_0),
    .held_base           (held_base_0),
    .half                (half_0),
    .held_bucket         (held_bucket_0),
    .held_fp             (held_fp_0)
);

pra_hash #(
    .NUM_BANKS (NUM_BANKS),
    .BLOCK_W   (BLOCK_W)
) u_hash_1 (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .head_valid          (head_valid_1),
    .head_data           (head_data_1),
    .take                (take_1),
    .issue               (issue_1),
    .port_base           (port_base),
    .port_blocks         (port_blocks),
    .held_valid          (held_valid_1),
    .held_opcode         (held_opcode_1),
    .held_outside        (held_outside_1),
    .held_release_bank   (held_release_bank_1),
    .held_release_half   (held_release_half_1),
    .held_release_bucket (held_release_bucket_1),
    .held_own_half       (held_own_half_1),
    .held_fields         (held_fields_1),
    .held_rotation       (held_rotation_1),
    .held_offset         (held_offset_1),
    .held_base           (held_base_1),
    .half                (half_1),
    .held_bucket         (held_bucket_1),
    .held_fp             (held_fp_1)
);

// ----------------------------------------------------------------------------
// Issue stage and probe bus
// ----------------------------------------------------------------------------
wire                   bank_full;
wire [2:0]             cycle_count;

wire [NUM_BANKS-1:0]    probe_valid_0;
wire [NUM_BANKS*10-1:0] probe_bucket_0;
wire [NUM_BANKS*15-1:0] probe_fp_0;
wire [NUM_BANKS-1:0]    probe_valid_1;
wire [NUM_BANKS*10-1:0] probe_bucket_1;
wire [NUM_BANKS*15-1:0] probe_fp_1;
wire [NUM_BANKS*3-1:0]  probe_tag;

wire                   issued_valid_0;
wire [CONTEXT_W-1:0]   issued_context_0;
wire                   issued_valid_1;
wire [CONTEXT_W-1:0]   issued_context_1;

pra_issue #(
    .NUM_BANKS (NUM_BANKS),
    .BLOCK_W   (BLOCK_W),
    .CONTEXT_W (CONTEXT_W)
) u_issue (
    .clk                   (core_clk),
    .rst                   (rst),
    .enable                (enable),
    .bank_full             (bank_full),
    .held_valid_0          (held_valid_0),
    .held_opcode_0         (held_opcode_0),
    .held_outside_0        (held_outside_0),
    .held_release_bank_0   (held_release_bank_0),
    .held_release_half_0   (held_release_half_0),
    .held_release_bucket_0 (held_release_bucket_0),
    .held_own_half_0       (held_own_half_0),
    .held_fields_0         (held_fields_0),
    .held_rotation_0       (held_rotation_0),
    .held_offset_0         (held_offset_0),
    .held_base_0           (held_base_0),
    .held_bucket_0         (held_bucket_0),
    .held_fp_0             (held_fp_0),
    .held_valid_1          (held_valid_1),
    .held_opcode_1         (held_opcode_1),
    .held_outside_1        (held_outside_1),
    .held_release_bank_1   (held_release_bank_1),
    .held_release_half_1   (held_release_half_1),
    .held_release_bucket_1 (held_release_bucket_1),
    .held_own_half_1       (held_own_half_1),
    .held_fields_1         (held_fields_1),
    .held_rotation_1       (held_rotation_1),
    .held_offset_1         (held_offset_1),
    .held_base_1           (held_base_1),
    .held_bucket_1         (held_bucket_1),
    .held_fp_1             (held_fp_1),
    .issue_0               (issue_0),
    .issue_1               (issue_1),
    .half_0                (half_0),
    .half_1                (half_1),
    .cycle_count           (cycle_count),
    .probe_valid_0         (probe_valid_0),
    .probe_bucket_0        (probe_bucket_0),
    .probe_fp_0            (probe_fp_0),
    .probe_valid_1         (probe_valid_1),
    .probe_bucket_1        (probe_bucket_1),
    .probe_fp_1            (probe_fp_1),
    .probe_tag             (probe_tag),
    .issued_valid_0        (issued_valid_0),
    .issued_context_0      (issued_context_0),
    .issued_valid_1        (issued_valid_1),
    .issued_context_1      (issued_context_1),
    .event_hold            (event_hold)
);

// ----------------------------------------------------------------------------
// Context during the bank round trip
// ----------------------------------------------------------------------------
// The probe registers hold the buckets and fingerprints of edge 2, and three
// more stages bring them with the context to edge 5.
wire                   ahead_valid_0;
wire [CARRY_W-1:0]     ahead_carry_0;
wire                   ahead_valid_1;
wire [CARRY_W-1:0]     ahead_carry_1;

pra_delay #(
    .WIDTH (CARRY_W),
    .DEPTH (3)
) u_delay_0 (
    .clk       (core_clk),
    .rst       (rst),
    .in_valid  (issued_valid_0),
    .in_data   ({probe_fp_0, probe_bucket_0, issued_context_0}),
    .out_valid (ahead_valid_0),
    .out_data  (ahead_carry_0)
);

pra_delay #(
    .WIDTH (CARRY_W),
    .DEPTH (3)
) u_delay_1 (
    .clk       (core_clk),
    .rst       (rst),
    .in_valid  (issued_valid_1),
    .in_data   ({probe_fp_1, probe_bucket_1, issued_context_1}),
    .out_valid (ahead_valid_1),
    .out_data  (ahead_carry_1)
);

// ----------------------------------------------------------------------------
// Decision and commit bus
// ----------------------------------------------------------------------------
wire [NUM_BANKS-1:0]   result_valid_0;
wire [NUM_BANKS-1:0]   result_claimed_0;
wire [NUM_BANKS*3-1:0] result_claim_slot_0;
wire [NUM_BANKS-1:0]   result_free_0;
wire [NUM_BANKS*3-1:0] result_free_slot_0;
wire [NUM_BANKS-1:0]   result_valid_1;
wire [NUM_BANKS-1:0]   result_claimed_1;
wire [NUM_BANKS*3-1:0] result_claim_slot_1;
wire [NUM_BANKS-1:0]   result_free_1;
wire [NUM_BANKS*3-1:0] result_free_slot_1;

wire [NUM_BANKS-1:0]   commit_valid_0;
wire [NUM_BANKS-1:0]   commit_op_0;
wire [NUM_BANKS*3-1:0] commit_slot_0;
wire [NUM_BANKS-1:0]   commit_valid_1;
wire [NUM_BANKS-1:0]   commit_op_1;
wire [NUM_BANKS*3-1:0] commit_slot_1;
wire [NUM_BANKS*3-1:0] commit_tag;

wire                   grant_valid_0;
wire [50:0]            grant_data_0;
wire                   grant_valid_1;
wire [50:0]            grant_data_1;

pra_decide #(
    .NUM_BANKS (NUM_BANKS),
    .BLOCK_W   (BLOCK_W),
    .CONTEXT_W (CONTEXT_W)
) u_decide (
    .clk                 (core_clk),
    .rst                 (rst),
    .cycle_count         (cycle_count),
    .ahead_valid_0       (ahead_valid_0),
    .ahead_context_0     (ahead_carry_0[CONTEXT_W-1:0]),
    .ahead_bucket_0      (ahead_carry_0[CONTEXT_W +: NUM_BANKS*10]),
    .ahead_fp_0          (ahead_carry_0[CONTEXT_W+NUM_BANKS*10 +: NUM_BANKS*15]),
    .ahead_valid_1       (ahead_valid_1),
    .ahead_context_1     (ahead_carry_1[CONTEXT_W-1:0]),
    .ahead_bucket_1      (ahead_carry_1[CONTEXT_W +: NUM_BANKS*10]),
    .ahead_fp_1          (ahead_carry_1[CONTEXT_W+NUM_BANKS*10 +: NUM_BANKS*15]),
    .result_valid_0      (result_valid_0),
    .result_claimed_0    (result_claimed_0),
    .result_claim_slot_0 (result_claim_slot_0),
    .result_free_0       (result_free_0),
    .result_free_slot_0  (result_free_slot_0),
    .result_valid_1      (result_valid_1),
    .result_claimed_1    (result_claimed_1),
    .result_claim_slot_1 (result_claim_slot_1),
    .result_free_1       (result_free_1),
    .result_free_slot_1  (result_free_slot_1),
    .commit_valid_0      (commit_valid_0),
    .commit_op_0         (commit_op_0),
    .commit_slot_0       (commit_slot_0),
    .commit_valid_1      (commit_valid_1),
    .commit_op_1         (commit_op_1),
    .commit_slot_1       (commit_slot_1),
    .commit_tag          (commit_tag),
    .grant_valid_0       (grant_valid_0),
    .grant_data_0        (grant_data_0),
    .grant_valid_1       (grant_valid_1),
    .grant_data_1        (grant_data_1),
    .event_granted       (event_granted),
    .event_refused       (event_refused),
    .event_released      (event_released),
    .event_not_found     (event_not_found),
    .event_rejected      (event_rejected),
    .occupancy_up_0      (occupancy_up_0),
    .occupancy_down_0    (occupancy_down_0),
    .occupancy_up_1      (occupancy_up_1),
    .occupancy_down_1    (occupancy_down_1)
);

// ----------------------------------------------------------------------------
// Grant links
// ----------------------------------------------------------------------------
pra_grant u_grant_0 (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .grant_valid (grant_valid_0),
    .grant_data  (grant_data_0),
    .gnt_valid   (gnt0_valid),
    .gnt_ready   (gnt0_ready),
    .gnt_data    (gnt0_data),
    .grant_sent  (grant_sent_0)
);

pra_grant u_grant_1 (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .grant_valid (grant_valid_1),
    .grant_data  (grant_data_1),
    .gnt_valid   (gnt1_valid),
    .gnt_ready   (gnt1_ready),
    .gnt_data    (gnt1_data),
    .grant_sent  (grant_sent_1)
);

// ----------------------------------------------------------------------------
// Bank controls and flags
// ----------------------------------------------------------------------------
wire [NUM_BANKS-1:0] bank_rst;
wire [NUM_BANKS-1:0] bank_clear_start;
wire [NUM_BANKS-1:0] bank_almost_full;
wire [NUM_BANKS-1:0] bank_idle;
wire [NUM_BANKS-1:0] bank_clear_busy;

pra_status #(
    .NUM_BANKS (NUM_BANKS)
) u_status (
    .clk              (core_clk),
    .rst              (rst),
    .clear_start      (clear_start),
    .bank_rst         (bank_rst),
    .bank_clear_start (bank_clear_start),
    .almost_full      (bank_almost_full),
    .idle             (bank_idle),
    .clear_busy       (bank_clear_busy),
    .clear_busy_seen  (clear_busy_seen),
    .bank_full        (bank_full),
    .lane_idle        (lane_idle),
    .pipe_idle        (pipe_idle)
);

// ----------------------------------------------------------------------------
// Banks
// ----------------------------------------------------------------------------
// Scan chain c runs from scan_in[c] through chain c of every bank in order to
// scan_out[c]. The spine chains 4 and 5 are stitched by the flow.
wire [4*NUM_BANKS+3:0] chain;

assign chain[3:0]    = scan_in[3:0];
assign scan_out[3:0] = chain[4*NUM_BANKS +: 4];
assign scan_out[5:4] = 2'b00;

genvar index;

generate
    for (index = 0; index < NUM_BANKS; index = index + 1) begin : bank
        pra_bank u_bank (
            .clk                 (core_clk),
            .rst                 (bank_rst[index]),
            .clear_start         (bank_clear_start[index]),
            .clear_busy          (bank_clear_busy[index]),
            .probe_valid_0       (probe_valid_0[index]),
            .probe_bucket_0      (probe_bucket_0[index*10 +: 10]),
            .probe_fp_0          (probe_fp_0[index*15 +: 15]),
            .probe_tag_0         (probe_tag[index*3 +: 3]),
            .probe_valid_1       (probe_valid_1[index]),
            .probe_bucket_1      (probe_bucket_1[index*10 +: 10]),
            .probe_fp_1          (probe_fp_1[index*15 +: 15]),
            .probe_tag_1         (probe_tag[index*3 +: 3]),
            .commit_valid_0      (commit_valid_0[index]),
            .commit_op_0         (commit_op_0[index]),
            .commit_tag_0        (commit_tag[index*3 +: 3]),
            .commit_slot_0       (commit_slot_0[index*3 +: 3]),
            .commit_valid_1      (commit_valid_1[index]),
            .commit_op_1         (commit_op_1[index]),
            .commit_tag_1        (commit_tag[index*3 +: 3]),
            .commit_slot_1       (commit_slot_1[index*3 +: 3]),
            .result_valid_0      (result_valid_0[index]),
            .result_claimed_0    (result_claimed_0[index]),
            .result_claim_slot_0 (result_claim_slot_0[index*3 +: 3]),
            .result_free_0       (result_free_0[index]),
            .result_free_slot_0  (result_free_slot_0[index*3 +: 3]),
            .result_valid_1      (result_valid_1[index]),
            .result_claimed_1    (result_claimed_1[index]),
            .result_claim_slot_1 (result_claim_slot_1[index*3 +: 3]),
            .result_free_1       (result_free_1[index]),
            .result_free_slot_1  (result_free_slot_1[index*3 +: 3]),
            .almost_full         (bank_almost_full[index]),
            .idle                (bank_idle[index]),
            .scan_en             (scan_en),
            .test_mode           (test_mode),
            .scan_in             (chain[4*index +: 4]),
            .scan_out            (chain[4*index+4 +: 4])
        );
    end
endgenerate

endmodule
