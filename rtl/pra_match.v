// ----------------------------------------------------------------------------
// pra_match.v  Early bucket compares for the decision stage
// ----------------------------------------------------------------------------
module pra_match #(
    parameter NUM_BANKS = 8,
    parameter OTHERS    = 2
) (
    input                                 clk,

    input      [NUM_BANKS*10-1:0]         bucket,
    input      [NUM_BANKS*15-1:0]         fp,
    input      [2:0]                      release_bank,

    input      [OTHERS*NUM_BANKS*10-1:0]  other_bucket,
    input      [OTHERS*NUM_BANKS*15-1:0]  other_fp,

    input      [6*NUM_BANKS-1:0]          entry_bank,
    input      [5:0]                      entry_op,
    input      [17:0]                     entry_slot,
    input      [59:0]                     entry_bucket,
    input      [89:0]                     entry_fp,

    output reg [NUM_BANKS-1:0]            table_block,
    output reg                            table_hit,
    output reg                            table_op,
    output reg [2:0]                      table_slot,
    output reg [OTHERS*NUM_BANKS-1:0]     other_same,
    output reg [OTHERS-1:0]               other_fp_same
);

function automatic [14:0] pick_fp;
    input [NUM_BANKS*15-1:0] values;
    input [NUM_BANKS-1:0]    hot;
    integer                  bank;
    begin
        pick_fp = 15'd0;
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin
            pick_fp = pick_fp | (values[bank*15 +: 15] & {15{hot[bank]}});
        end
    end
endfunction

// ----------------------------------------------------------------------------
// Release key
// ----------------------------------------------------------------------------
wire [NUM_BANKS-1:0] release_hot;

genvar bank;
genvar entry;
genvar other;

generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : hot
        assign release_hot[bank] = release_bank == bank;
    end
endgenerate

wire [14:0] release_fp = pick_fp(fp, release_hot);

// ----------------------------------------------------------------------------
// Older commits in the table
// ----------------------------------------------------------------------------
// Entries come youngest first: row 1 lane 1, row 1 lane 0, row 2 lane 1 and
// so on. Row 1 holds the commits of the cycle before the one being decided.
wire [6*NUM_BANKS-1:0] entry_same;
wire [5:0]             entry_hit;

generate
    for (entry = 0; entry < 6; entry = entry + 1) begin : older
        wire [9:0]  key_bucket = entry_bucket[entry*10 +: 10];
        wire [14:0] key_fp     = entry_fp[entry*15 +: 15];

        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : same
            assign entry_same[entry*NUM_BANKS + bank] = entry_bank[entry*NUM_BANKS + bank]
                                                      & (bucket[bank*10 +: 10] == key_bucket);
        end

        assign entry_hit[entry] = (|(entry_same[entry*NUM_BANKS +: NUM_BANKS] & release_hot))
                                & (release_fp == key_fp);
    end
endgenerate

// youngest hit first
wire [5:0] entry_first;

generate
    for (entry = 0; entry < 6; entry = entry + 1) begin : first
        localparam [5:0] YOUNGER = (6'd1 << entry) - 6'd1;
        assign entry_first[entry] = entry_hit[entry] & ~(|(entry_hit & YOUNGER));
    end
endgenerate

reg [NUM_BANKS-1:0] block_any;
reg                 hit_op;
reg [2:0]           hit_slot;
integer             scan;

always @(*) begin
    block_any = {NUM_BANKS{1'b0}};
    hit_op    = 1'b0;
    hit_slot  = 3'd0;
    for (scan = 0; scan < 6; scan = scan + 1) begin
        block_any = block_any | entry_same[scan*NUM_BANKS +: NUM_BANKS];
        hit_op    = hit_op | (entry_first[scan] & entry_op[scan]);
        hit_slot  = hit_slot | (entry_slot[scan*3 +: 3] & {3{entry_first[scan]}});
    end
end

wire hit_any = |entry_hit;

// ----------------------------------------------------------------------------
// Requests decided in this cycle
// ----------------------------------------------------------------------------
// Their winners are not known yet, so every bank is compared and the decision
// stage masks the result with the winner register one cycle later.
wire [OTHERS*NUM_BANKS-1:0] same_next;
wire [OTHERS-1:0]           fp_same_next;

generate
    for (other = 0; other < OTHERS; other = other + 1) begin : partner
        wire [NUM_BANKS*10-1:0] key_bucket = other_bucket[other*NUM_BANKS*10 +: NUM_BANKS*10];
        wire [NUM_BANKS*15-1:0] key_fp     = other_fp[other*NUM_BANKS*15 +: NUM_BANKS*15];

        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : same
            assign same_next[other*NUM_BANKS + bank] = bucket[bank*10 +: 10] == key_bucket[bank*10 +: 10];
        end

        assign fp_same_next[other] = release_fp == pick_fp(key_fp, release_hot);
    end
endgenerate

// ----------------------------------------------------------------------------
// Results for the decision cycle
// ----------------------------------------------------------------------------
always @(posedge clk) begin
    table_block   <= block_any;
    table_hit     <= hit_any;
    table_op      <= hit_op;
    table_slot    <= hit_slot;
    other_same    <= same_next;
    other_fp_same <= fp_same_next;
end

endmodule
