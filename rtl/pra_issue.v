// ----------------------------------------------------------------------------
// pra_issue.v  Half choice, release collisions and probe drivers
// ----------------------------------------------------------------------------
module pra_issue #(
    parameter NUM_BANKS = 8,
    parameter BLOCK_W   = 12,
    parameter CONTEXT_W = 43 + NUM_BANKS * BLOCK_W
) (
    input                          clk,
    input                          rst,

    input                          enable,
    input                          bank_full,

    input                          held_valid_0,
    input  [1:0]                   held_opcode_0,
    input                          held_outside_0,
    input  [2:0]                   held_release_bank_0,
    input                          held_release_half_0,
    input  [9:0]                   held_release_bucket_0,
    input                          held_own_half_0,
    input  [31:0]                  held_fields_0,
    input  [2:0]                   held_rotation_0,
    input  [NUM_BANKS*BLOCK_W-1:0] held_offset_0,
    input  [11:0]                  held_base_0,
    input  [NUM_BANKS*10-1:0]      held_bucket_0,
    input  [NUM_BANKS*15-1:0]      held_fp_0,

    input                          held_valid_1,
    input  [1:0]                   held_opcode_1,
    input                          held_outside_1,
    input  [2:0]                   held_release_bank_1,
    input                          held_release_half_1,
    input  [9:0]                   held_release_bucket_1,
    input                          held_own_half_1,
    input  [31:0]                  held_fields_1,
    input  [2:0]                   held_rotation_1,
    input  [NUM_BANKS*BLOCK_W-1:0] held_offset_1,
    input  [11:0]                  held_base_1,
    input  [NUM_BANKS*10-1:0]      held_bucket_1,
    input  [NUM_BANKS*15-1:0]      held_fp_1,

    output                         issue_0,
    output                         issue_1,
    output                         half_0,
    output                         half_1,
    output [2:0]                   cycle_count,

    output reg [NUM_BANKS-1:0]     probe_valid_0,
    output reg [NUM_BANKS*10-1:0]  probe_bucket_0,
    output reg [NUM_BANKS*15-1:0]  probe_fp_0,
    output reg [NUM_BANKS-1:0]     probe_valid_1,
    output reg [NUM_BANKS*10-1:0]  probe_bucket_1,
    output reg [NUM_BANKS*15-1:0]  probe_fp_1,
    output reg [NUM_BANKS*3-1:0]   probe_tag,

    output reg                     issued_valid_0,
    output reg [CONTEXT_W-1:0]     issued_context_0,
    output reg                     issued_valid_1,
    output reg [CONTEXT_W-1:0]     issued_context_1,

    output reg                     event_hold
);

// ----------------------------------------------------------------------------
// Request kinds
// ----------------------------------------------------------------------------
wire alloc_0   = held_valid_0 & enable & (held_opcode_0 == 2'd0);
wire alloc_1   = held_valid_1 & enable & (held_opcode_1 == 2'd0);
wire release_0 = held_opcode_0 == 2'd1;
wire release_1 = held_opcode_1 == 2'd1;
wire lookup_0  = held_valid_0 & enable & release_0 & ~held_outside_0;
wire lookup_1  = held_valid_1 & enable & release_1 & ~held_outside_1;
wire reject_0  = ~enable | held_opcode_0[1];
wire reject_1  = ~enable | held_opcode_1[1];

// ----------------------------------------------------------------------------
// Release collisions
// ----------------------------------------------------------------------------
// Two releases in one bank and one SRAM but on different rows cannot both be
// read. Lane 0 goes first and lane 1 waits. In the next cycle lane 1 goes
// alone, so both lanes lose exactly one cycle and stay paired by age.
wire same_bank     = held_release_bank_0 == held_release_bank_1;
wire same_sram     = held_release_bucket_0[9:8] == held_release_bucket_1[9:8];
wire same_row      = held_release_bucket_0[7:0] == held_release_bucket_1[7:0];
wire release_clash = lookup_0 & lookup_1 & same_bank & same_sram & ~same_row;

reg       lane_1_alone;
reg [2:0] count;

assign issue_0 = held_valid_0 & ~bank_full & ~lane_1_alone;
assign issue_1 = held_valid_1 & ~bank_full & (lane_1_alone | ~release_clash);

wire lane_1_held = issue_0 & release_clash;

always @(posedge clk) begin
    if (rst) begin
        lane_1_alone <= 1'b0;
        count        <= 3'd0;
        event_hold   <= 1'b0;
    end else begin
        count      <= count + 3'd1;
        event_hold <= lane_1_held;
        if (~bank_full) begin
            lane_1_alone <= lane_1_held;
        end
    end
end

assign cycle_count = count;

// ----------------------------------------------------------------------------
// Half choice
// ----------------------------------------------------------------------------
// An allocation takes the half opposite to the probe of the other lane in the
// same cycle, so it never shares an SRAM with it. Against an allocation on
// lane 0, lane 1 takes the opposite of lane 0. With no probe beside it, an
// allocation takes its own hash bit. A release keeps the half of its port.
wire beside_release_0 = issue_1 & lookup_1;
wire beside_release_1 = issue_0 & lookup_0;
wire beside_alloc_1   = issue_0 & alloc_0;

assign half_0 = release_0        ? held_release_half_0
              : beside_release_0 ? ~held_release_half_1
              : held_own_half_0;
assign half_1 = release_1        ? held_release_half_1
              : beside_release_1 ? ~held_release_half_0
              : beside_alloc_1   ? ~half_0
              : held_own_half_1;

// ----------------------------------------------------------------------------
// Probe drivers
// ----------------------------------------------------------------------------
wire [NUM_BANKS-1:0] release_hot_0;
wire [NUM_BANKS-1:0] release_hot_1;

genvar bank;

generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : hot
        assign release_hot_0[bank] = held_release_bank_0 == bank;
        assign release_hot_1[bank] = held_release_bank_1 == bank;
    end
endgenerate

wire [NUM_BANKS-1:0] probe_next_0 = {NUM_BANKS{issue_0 & alloc_0}}
                                  | ({NUM_BANKS{issue_0 & lookup_0}} & release_hot_0);
wire [NUM_BANKS-1:0] probe_next_1 = {NUM_BANKS{issue_1 & alloc_1}}
                                  | ({NUM_BANKS{issue_1 & lookup_1}} & release_hot_1);

always @(posedge clk) begin
    if (rst) begin
        probe_valid_0 <= {NUM_BANKS{1'b0}};
        probe_valid_1 <= {NUM_BANKS{1'b0}};
    end else begin
        probe_valid_0 <= probe_next_0;
        probe_valid_1 <= probe_next_1;
    end
end

always @(posedge clk) begin
    probe_bucket_0 <= held_bucket_0;
    probe_fp_0     <= held_fp_0;
    probe_bucket_1 <= held_bucket_1;
    probe_fp_1     <= held_fp_1;
end

// The tag of a bank changes only when the bank takes a probe.
integer target;

always @(posedge clk) begin
    for (target = 0; target < NUM_BANKS; target = target + 1) begin
        if (probe_next_0[target] | probe_next_1[target]) begin
            probe_tag[target*3 +: 3] <= count;
        end
    end
end

// ----------------------------------------------------------------------------
// Request context
// ----------------------------------------------------------------------------
// Fields from bit 0: alloc, release, lookup, reject, half, rotation (3),
// release bank (3), grant fields (32), then the block index of each bank.
// The block is formed with the base held beside the request since its hash
// edge, so a PORT_BASE write while it waits cannot move its grant's port.
wire [NUM_BANKS*BLOCK_W-1:0] block_0;
wire [NUM_BANKS*BLOCK_W-1:0] block_1;

localparam [BLOCK_W-1:0] BLOCK_ZERO = 0;

generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : block
        assign block_0[bank*BLOCK_W +: BLOCK_W] = held_offset_0[bank*BLOCK_W +: BLOCK_W] + (BLOCK_ZERO | held_base_0);
        assign block_1[bank*BLOCK_W +: BLOCK_W] = held_offset_1[bank*BLOCK_W +: BLOCK_W] + (BLOCK_ZERO | held_base_1);
    end
endgenerate

always @(posedge clk) begin
    if (rst) begin
        issued_valid_0 <= 1'b0;
        issued_valid_1 <= 1'b0;
    end else begin
        issued_valid_0 <= issue_0;
        issued_valid_1 <= issue_1;
    end
end

always @(posedge clk) begin
    issued_context_0 <= {block_0, held_fields_0, held_release_bank_0, held_rotation_0, half_0,
                         reject_0, lookup_0, release_0, alloc_0};
    issued_context_1 <= {block_1, held_fields_1, held_release_bank_1, held_rotation_1, half_1,
                         reject_1, lookup_1, release_1, alloc_1};
end

endmodule
