// ----------------------------------------------------------------------------
// pra_decide.v  Winner select, race check and winner table
// ----------------------------------------------------------------------------
module pra_decide #(
    parameter NUM_BANKS = 8,
    parameter BLOCK_W   = 12,
    parameter CONTEXT_W = 43 + NUM_BANKS * BLOCK_W
) (
    input                          clk,
    input                          rst,
    input  [2:0]                   cycle_count,

    input                          ahead_valid_0,
    input  [CONTEXT_W-1:0]         ahead_context_0,
    input  [NUM_BANKS*10-1:0]      ahead_bucket_0,
    input  [NUM_BANKS*15-1:0]      ahead_fp_0,
    input                          ahead_valid_1,
    input  [CONTEXT_W-1:0]         ahead_context_1,
    input  [NUM_BANKS*10-1:0]      ahead_bucket_1,
    input  [NUM_BANKS*15-1:0]      ahead_fp_1,

    input  [NUM_BANKS-1:0]         result_valid_0,
    input  [NUM_BANKS-1:0]         result_claimed_0,
    input  [NUM_BANKS*3-1:0]       result_claim_slot_0,
    input  [NUM_BANKS-1:0]         result_free_0,
    input  [NUM_BANKS*3-1:0]       result_free_slot_0,
    input  [NUM_BANKS-1:0]         result_valid_1,
    input  [NUM_BANKS-1:0]         result_claimed_1,
    input  [NUM_BANKS*3-1:0]       result_claim_slot_1,
    input  [NUM_BANKS-1:0]         result_free_1,
    input  [NUM_BANKS*3-1:0]       result_free_slot_1,

    output reg [NUM_BANKS-1:0]     commit_valid_0,
    output reg [NUM_BANKS-1:0]     commit_op_0,
    output reg [NUM_BANKS*3-1:0]   commit_slot_0,
    output reg [NUM_BANKS-1:0]     commit_valid_1,
    output reg [NUM_BANKS-1:0]     commit_op_1,
    output reg [NUM_BANKS*3-1:0]   commit_slot_1,
    output reg [NUM_BANKS*3-1:0]   commit_tag,

    output                         grant_valid_0,
    output [50:0]                  grant_data_0,
    output                         grant_valid_1,
    output [50:0]                  grant_data_1,

    output [1:0]                   event_granted,
    output [1:0]                   event_refused,
    output [1:0]                   event_released,
    output [1:0]                   event_not_found,
    output [1:0]                   event_rejected,
    output [NUM_BANKS-1:0]         occupancy_up_0,
    output [NUM_BANKS-1:0]         occupancy_down_0,
    output [NUM_BANKS-1:0]         occupancy_up_1,
    output [NUM_BANKS-1:0]         occupancy_down_1
);

localparam [15:0] BANKS_16 = NUM_BANKS;
localparam [15:0] BLOCK_16 = 2 * NUM_BANKS;

localparam [2:0] GRANTED   = 3'd0;
localparam [2:0] REFUSED   = 3'd1;
localparam [2:0] RELEASED  = 3'd2;
localparam [2:0] NOT_FOUND = 3'd3;
localparam [2:0] REJECTED  = 3'd4;

function automatic [2:0] pick_3;
    input [NUM_BANKS*3-1:0] values;
    input [NUM_BANKS-1:0]   hot;
    integer                 bank;
    begin
        pick_3 = 3'd0;
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin
            pick_3 = pick_3 | (values[bank*3 +: 3] & {3{hot[bank]}});
        end
    end
endfunction

function automatic [9:0] pick_10;
    input [NUM_BANKS*10-1:0] values;
    input [NUM_BANKS-1:0]    hot;
    integer                  bank;
    begin
        pick_10 = 10'd0;
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin
            pick_10 = pick_10 | (values[bank*10 +: 10] & {10{hot[bank]}});
        end
    end
endfunction

function automatic [14:0] pick_15;
    input [NUM_BANKS*15-1:0] values;
    input [NUM_BANKS-1:0]    hot;
    integer                  bank;
    begin
        pick_15 = 15'd0;
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin
            pick_15 = pick_15 | (values[bank*15 +: 15] & {15{hot[bank]}});
        end
    end
endfunction

function automatic [BLOCK_W-1:0] pick_block;
    input [NUM_BANKS*BLOCK_W-1:0] values;
    input [NUM_BANKS-1:0]         hot;
    integer                       bank;
    begin
        pick_block = {BLOCK_W{1'b0}};
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin
            pick_block = pick_block | (values[bank*BLOCK_W +: BLOCK_W] & {BLOCK_W{hot[bank]}});
        end
    end
endfunction

function automatic [2:0] bank_index;
    input [NUM_BANKS-1:0] hot;
    integer               bank;
    reg   [2:0]           number;
    begin
        bank_index = 3'd0;
        for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin
            number     = bank[2:0];
            bank_index = bank_index | (number & {3{hot[bank]}});
        end
    end
endfunction

// ----------------------------------------------------------------------------
// Requests under decision and their bank results
// ----------------------------------------------------------------------------
reg                     now_valid_0;
reg [CONTEXT_W-4:0]     now_context_0;
reg [NUM_BANKS*10-1:0]  now_bucket_0;
reg [NUM_BANKS*15-1:0]  now_fp_0;
reg [NUM_BANKS-1:0]     now_upper_0;
reg                     now_valid_1;
reg [CONTEXT_W-4:0]     now_context_1;
reg [NUM_BANKS*10-1:0]  now_bucket_1;
reg [NUM_BANKS*15-1:0]  now_fp_1;
reg [NUM_BANKS-1:0]     now_upper_1;

reg [NUM_BANKS-1:0]     found_valid_0;
reg [NUM_BANKS-1:0]     found_claimed_0;
reg [NUM_BANKS*3-1:0]   found_claim_slot_0;
reg [NUM_BANKS-1:0]     found_free_0;
reg [NUM_BANKS*3-1:0]   found_free_slot_0;
reg [NUM_BANKS-1:0]     found_valid_1;
reg [NUM_BANKS-1:0]     found_claimed_1;
reg [NUM_BANKS*3-1:0]   found_claim_slot_1;
reg [NUM_BANKS-1:0]     found_free_1;
reg [NUM_BANKS*3-1:0]   found_free_slot_1;

wire [NUM_BANKS-1:0] upper_next_0;
wire [NUM_BANKS-1:0] upper_next_1;

genvar bank;

generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : rank
        assign upper_next_0[bank] = bank >= ahead_context_0[7:5];
        assign upper_next_1[bank] = bank >= ahead_context_1[7:5];
    end
endgenerate

always @(posedge clk) begin
    if (rst) begin
        now_valid_0   <= 1'b0;
        now_valid_1   <= 1'b0;
        found_valid_0 <= {NUM_BANKS{1'b0}};
        found_valid_1 <= {NUM_BANKS{1'b0}};
    end else begin
        now_valid_0   <= ahead_valid_0;
        now_valid_1   <= ahead_valid_1;
        found_valid_0 <= result_valid_0;
        found_valid_1 <= result_valid_1;
    end
end

always @(posedge clk) begin
    now_context_0      <= {ahead_context_0[CONTEXT_W-1:8], ahead_context_0[4:0]};
    now_bucket_0       <= ahead_bucket_0;
    now_fp_0           <= ahead_fp_0;
    now_upper_0        <= upper_next_0;
    now_context_1      <= {ahead_context_1[CONTEXT_W-1:8], ahead_context_1[4:0]};
    now_bucket_1       <= ahead_bucket_1;
    now_fp_1           <= ahead_fp_1;
    now_upper_1        <= upper_next_1;
    found_claimed_0    <= result_claimed_0;
    found_claim_slot_0 <= result_claim_slot_0;
    found_free_0       <= result_free_0;
    found_free_slot_0  <= result_free_slot_0;
    found_claimed_1    <= result_claimed_1;
    found_claim_slot_1 <= result_claim_slot_1;
    found_free_1       <= result_free_1;
    found_free_slot_1  <= result_free_slot_1;
end

// ----------------------------------------------------------------------------
// Winner table
// ----------------------------------------------------------------------------
// Three rows of the commits of both lanes, row 1 the youngest. The commits of
// the cycle before a decision are row 1 during it. Rows 1 to 3 are compared a
// cycle earlier, when they hold the three cycles before that, so together the
// table covers the four cycles that a probe cannot yet see in its bank.
reg [3*NUM_BANKS-1:0] table_bank_0;
reg [2:0]             table_op_0;
reg [8:0]             table_slot_0;
reg [29:0]            table_bucket_0;
reg [44:0]            table_fp_0;
reg [3*NUM_BANKS-1:0] table_bank_1;
reg [2:0]             table_op_1;
reg [8:0]             table_slot_1;
reg [29:0]            table_bucket_1;
reg [44:0]            table_fp_1;

wire [6*NUM_BANKS-1:0] entry_bank;
wire [5:0]             entry_op;
wire [17:0]            entry_slot;
wire [59:0]            entry_bucket;
wire [89:0]            entry_fp;

genvar row;

generate
    for (row = 0; row < 3; row = row + 1) begin : entry
        assign entry_bank[(2*row)*NUM_BANKS +: NUM_BANKS]   = table_bank_1[row*NUM_BANKS +: NUM_BANKS];
        assign entry_bank[(2*row+1)*NUM_BANKS +: NUM_BANKS] = table_bank_0[row*NUM_BANKS +: NUM_BANKS];
        assign entry_op[2*row]                              = table_op_1[row];
        assign entry_op[2*row+1]                            = table_op_0[row];
        assign entry_slot[(2*row)*3 +: 3]                   = table_slot_1[row*3 +: 3];
        assign entry_slot[(2*row+1)*3 +: 3]                 = table_slot_0[row*3 +: 3];
        assign entry_bucket[(2*row)*10 +: 10]               = table_bucket_1[row*10 +: 10];
        assign entry_bucket[(2*row+1)*10 +: 10]             = table_bucket_0[row*10 +: 10];
        assign entry_fp[(2*row)*15 +: 15]                   = table_fp_1[row*15 +: 15];
        assign entry_fp[(2*row+1)*15 +: 15]                 = table_fp_0[row*15 +: 15];
    end
endgenerate

// ----------------------------------------------------------------------------
// Early compares
// ----------------------------------------------------------------------------
wire [NUM_BANKS-1:0]   table_block_0;
wire                   table_hit_0;
wire                   table_hit_op_0;
wire [2:0]             table_hit_slot_0;
wire [2*NUM_BANKS-1:0] other_same_0;
wire [1:0]             other_fp_same_0;

wire [NUM_BANKS-1:0]   table_block_1;
wire                   table_hit_1;
wire                   table_hit_op_1;
wire [2:0]             table_hit_slot_1;
wire [3*NUM_BANKS-1:0] other_same_1;
wire [2:0]             other_fp_same_1;

pra_match #(
    .NUM_BANKS (NUM_BANKS),
    .OTHERS    (2)
) u_match_0 (
    .clk           (clk),
    .bucket        (ahead_bucket_0),
    .fp            (ahead_fp_0),
    .release_bank  (ahead_context_0[10:8]),
    .other_bucket  ({now_bucket_1, now_bucket_0}),
    .other_fp      ({now_fp_1, now_fp_0}),
    .entry_bank    (entry_bank),
    .entry_op      (entry_op),
    .entry_slot    (entry_slot),
    .entry_bucket  (entry_bucket),
    .entry_fp      (entry_fp),
    .table_block   (table_block_0),
    .table_hit     (table_hit_0),
    .table_op      (table_hit_op_0),
    .table_slot    (table_hit_slot_0),
    .other_same    (other_same_0),
    .other_fp_same (other_fp_same_0)
);

// Lane 1 is also compared with the lane 0 request decided in the same cycle.
pra_match #(
    .NUM_BANKS (NUM_BANKS),
    .OTHERS    (3)
) u_match_1 (
    .clk           (clk),
    .bucket        (ahead_bucket_1),
    .fp            (ahead_fp_1),
    .release_bank  (ahead_context_1[10:8]),
    .other_bucket  ({ahead_bucket_0, now_bucket_1, now_bucket_0}),
    .other_fp      ({ahead_fp_0, now_fp_1, now_fp_0}),
    .entry_bank    (entry_bank),
    .entry_op      (entry_op),
    .entry_slot    (entry_slot),
    .entry_bucket  (entry_bucket),
    .entry_fp      (entry_fp),
    .table_block   (table_block_1),
    .table_hit     (table_hit_1),
    .table_op      (table_hit_op_1),
    .table_slot    (table_hit_slot_1),
    .other_same    (other_same_1),
    .other_fp_same (other_fp_same_1)
);

// ----------------------------------------------------------------------------
// Request fields
// ----------------------------------------------------------------------------
// The rotation was used up by the rank mask, so the register holds the issue
// context without it.
wire                         alloc_0        = now_valid_0 & now_context_0[0];
wire                         release_0      = now_valid_0 & now_context_0[1];
wire                         lookup_0       = now_valid_0 & now_context_0[2];
wire                         reject_0       = now_context_0[3];
wire                         half_0         = now_context_0[4];
wire [2:0]                   release_bank_0 = now_context_0[7:5];
wire [31:0]                  fields_0       = now_context_0[39:8];
wire [NUM_BANKS*BLOCK_W-1:0] block_0        = now_context_0[40 +: NUM_BANKS*BLOCK_W];

wire                         alloc_1        = now_valid_1 & now_context_1[0];
wire                         release_1      = now_valid_1 & now_context_1[1];
wire                         lookup_1       = now_valid_1 & now_context_1[2];
wire                         reject_1       = now_context_1[3];
wire                         half_1         = now_context_1[4];
wire [2:0]                   release_bank_1 = now_context_1[7:5];
wire [31:0]                  fields_1       = now_context_1[39:8];
wire [NUM_BANKS*BLOCK_W-1:0] block_1        = now_context_1[40 +: NUM_BANKS*BLOCK_W];

wire [NUM_BANKS-1:0] release_hot_0;
wire [NUM_BANKS-1:0] release_hot_1;

generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : hot
        assign release_hot_0[bank] = release_bank_0 == bank;
        assign release_hot_1[bank] = release_bank_1 == bank;
    end
endgenerate

wire [NUM_BANKS-1:0] last_bank_0 = table_bank_0[NUM_BANKS-1:0];
wire [NUM_BANKS-1:0] last_bank_1 = table_bank_1[NUM_BANKS-1:0];

// ----------------------------------------------------------------------------
// Lane 0 decision
// ----------------------------------------------------------------------------
wire [NUM_BANKS-1:0] same_0_last_0 = other_same_0[NUM_BANKS-1:0];
wire [NUM_BANKS-1:0] same_0_last_1 = other_same_0[2*NUM_BANKS-1:NUM_BANKS];

wire [NUM_BANKS-1:0] open_0 = found_valid_0 & found_free_0 & ~found_claimed_0 & ~table_block_0
                            & ~(same_0_last_0 & last_bank_0)
                            & ~(same_0_last_1 & last_bank_1);
wire [NUM_BANKS-1:0] pick_0;

pra_pick #(
    .NUM_BANKS (NUM_BANKS)
) u_pick_0 (
    .ready (open_0),
    .upper (now_upper_0),
    .pick  (pick_0)
);

wire [NUM_BANKS-1:0] win_0 = pick_0 & {NUM_BANKS{alloc_0}};

// a release follows the youngest pending commit of its key, else its probe
wire       last_1_hit_0 = (|(same_0_last_1 & release_hot_0 & last_bank_1)) & other_fp_same_0[1];
wire       last_0_hit_0 = (|(same_0_last_0 & release_hot_0 & last_bank_0)) & other_fp_same_0[0];
wire       known_0      = last_1_hit_0 | last_0_hit_0 | table_hit_0;
wire       known_op_0   = last_1_hit_0 ? table_op_1[0] : last_0_hit_0 ? table_op_0[0] : table_hit_op_0;
wire [2:0] known_slot_0 = last_1_hit_0 ? table_slot_1[2:0] : last_0_hit_0 ? table_slot_0[2:0] : table_hit_slot_0;
wire       stored_0     = |(found_claimed_0 & release_hot_0);
wire       freed_0      = lookup_0 & (known_0 ? ~known_op_0 : stored_0);
wire [2:0] freed_slot_0 = known_0 ? known_slot_0 : pick_3(found_claim_slot_0, release_hot_0);

wire [NUM_BANKS-1:0] commit_0    = win_0 | (release_hot_0 & {NUM_BANKS{freed_0}});
wire                 op_0        = lookup_0;
wire [2:0]           slot_0      = lookup_0 ? freed_slot_0 : pick_3(found_free_slot_0, win_0);

// ----------------------------------------------------------------------------
// Lane 1 decision
// ----------------------------------------------------------------------------
// Lane 1 sees the lane 0 commit of the same cycle as its youngest entry. An
// allocation always took the half opposite to the other lane's probe, so a
// lane 0 commit can share a bucket only with a lane 1 release, and then only
// if lane 0 was a release of the same key. The lane 1 allocation therefore
// runs beside lane 0 and not after it.
wire [NUM_BANKS-1:0] same_1_last_0 = other_same_1[NUM_BANKS-1:0];
wire [NUM_BANKS-1:0] same_1_last_1 = other_same_1[2*NUM_BANKS-1:NUM_BANKS];
wire [NUM_BANKS-1:0] same_1_lane_0 = other_same_1[3*NUM_BANKS-1:2*NUM_BANKS];

wire [NUM_BANKS-1:0] open_1 = found_valid_1 & found_free_1 & ~found_claimed_1 & ~table_block_1
                            & ~(same_1_last_0 & last_bank_0)
                            & ~(same_1_last_1 & last_bank_1);
wire [NUM_BANKS-1:0] pick_1;

pra_pick #(
    .NUM_BANKS (NUM_BANKS)
) u_pick_1 (
    .ready (open_1),
    .upper (now_upper_1),
    .pick  (pick_1)
);

wire [NUM_BANKS-1:0] win_1 = pick_1 & {NUM_BANKS{alloc_1}};

wire       lane_0_hit_1 = (|(same_1_lane_0 & release_hot_1 & release_hot_0)) & other_fp_same_1[2] & freed_0;
wire       last_1_hit_1 = (|(same_1_last_1 & release_hot_1 & last_bank_1)) & other_fp_same_1[1];
wire       last_0_hit_1 = (|(same_1_last_0 & release_hot_1 & last_bank_0)) & other_fp_same_1[0];
wire       known_1      = last_1_hit_1 | last_0_hit_1 | table_hit_1;
wire       known_op_1   = last_1_hit_1 ? table_op_1[0] : last_0_hit_1 ? table_op_0[0] : table_hit_op_1;
wire [2:0] known_slot_1 = last_1_hit_1 ? table_slot_1[2:0] : last_0_hit_1 ? table_slot_0[2:0] : table_hit_slot_1;
wire       stored_1     = |(found_claimed_1 & release_hot_1);
wire       freed_1      = lookup_1 & ~lane_0_hit_1 & (known_1 ? ~known_op_1 : stored_1);
wire [2:0] freed_slot_1 = known_1 ? known_slot_1 : pick_3(found_claim_slot_1, release_hot_1);

wire [NUM_BANKS-1:0] commit_1    = win_1 | (release_hot_1 & {NUM_BANKS{freed_1}});
wire                 op_1        = lookup_1;
wire [2:0]           slot_1      = lookup_1 ? freed_slot_1 : pick_3(found_free_slot_1, win_1);

// ----------------------------------------------------------------------------
// Grants
// ----------------------------------------------------------------------------
// The port is the winner for an allocation and the request's own port for a
// release, rebuilt from its block, half and bank. Others carry port 0.
wire [2:0] status_0 = reject_0 ? REJECTED : alloc_0 ? ((|win_0) ? GRANTED : REFUSED) : freed_0 ? RELEASED : NOT_FOUND;
wire [2:0] status_1 = reject_1 ? REJECTED : alloc_1 ? ((|win_1) ? GRANTED : REFUSED) : freed_1 ? RELEASED : NOT_FOUND;

wire [NUM_BANKS-1:0] port_hot_0 = win_0 | (release_hot_0 & {NUM_BANKS{release_0}});
wire [NUM_BANKS-1:0] port_hot_1 = win_1 | (release_hot_1 & {NUM_BANKS{release_1}});

wire [15:0] block_port_0 = pick_block(block_0, port_hot_0) * BLOCK_16;
wire [15:0] block_port_1 = pick_block(block_1, port_hot_1) * BLOCK_16;
wire [15:0] half_port_0  = (half_0 & (|port_hot_0)) ? BANKS_16 : 16'd0;
wire [15:0] half_port_1  = (half_1 & (|port_hot_1)) ? BANKS_16 : 16'd0;
wire [15:0] port_0       = block_port_0 + half_port_0 + {13'd0, bank_index(port_hot_0)};
wire [15:0] port_1       = block_port_1 + half_port_1 + {13'd0, bank_index(port_hot_1)};

assign grant_valid_0 = now_valid_0;
assign grant_valid_1 = now_valid_1;
assign grant_data_0  = {port_0, fields_0, status_0};
assign grant_data_1  = {port_1, fields_1, status_1};

// ----------------------------------------------------------------------------
// Commit drivers and table rows
// ----------------------------------------------------------------------------
// The decision runs five cycles after issue, so the probe tag is the cycle
// count minus five.
wire [2:0] tag = cycle_count + 3'd3;

always @(posedge clk) begin
    if (rst) begin
        commit_valid_0 <= {NUM_BANKS{1'b0}};
        commit_valid_1 <= {NUM_BANKS{1'b0}};
        table_bank_0   <= {3*NUM_BANKS{1'b0}};
        table_bank_1   <= {3*NUM_BANKS{1'b0}};
    end else begin
        commit_valid_0 <= commit_0;
        commit_valid_1 <= commit_1;
        table_bank_0   <= {table_bank_0[2*NUM_BANKS-1:0], commit_0};
        table_bank_1   <= {table_bank_1[2*NUM_BANKS-1:0], commit_1};
    end
end

// A commit bus changes only when its bank takes a commit.
integer target;

always @(posedge clk) begin
    for (target = 0; target < NUM_BANKS; target = target + 1) begin
        if (commit_0[target]) begin
            commit_op_0[target]          <= op_0;
            commit_slot_0[target*3 +: 3] <= slot_0;
        end
        if (commit_1[target]) begin
            commit_op_1[target]          <= op_1;
            commit_slot_1[target*3 +: 3] <= slot_1;
        end
        if (commit_0[target] | commit_1[target]) begin
            commit_tag[target*3 +: 3] <= tag;
        end
    end
end

always @(posedge clk) begin
    table_op_0     <= {table_op_0[1:0], op_0};
    table_op_1     <= {table_op_1[1:0], op_1};
    table_slot_0   <= {table_slot_0[5:0], slot_0};
    table_slot_1   <= {table_slot_1[5:0], slot_1};
    table_bucket_0 <= {table_bucket_0[19:0], pick_10(now_bucket_0, commit_0)};
    table_bucket_1 <= {table_bucket_1[19:0], pick_10(now_bucket_1, commit_1)};
    table_fp_0     <= {table_fp_0[29:0], pick_15(now_fp_0, commit_0)};
    table_fp_1     <= {table_fp_1[29:0], pick_15(now_fp_1, commit_1)};
end

// ----------------------------------------------------------------------------
// Events
// ----------------------------------------------------------------------------
reg       decided_0;
reg       decided_1;
reg [2:0] decided_status_0;
reg [2:0] decided_status_1;

always @(posedge clk) begin
    if (rst) begin
        decided_0 <= 1'b0;
        decided_1 <= 1'b0;
    end else begin
        decided_0 <= now_valid_0;
        decided_1 <= now_valid_1;
    end
end

always @(posedge clk) begin
    decided_status_0 <= status_0;
    decided_status_1 <= status_1;
end

assign event_granted    = {decided_1 & (decided_status_1 == GRANTED),   decided_0 & (decided_status_0 == GRANTED)};
assign event_refused    = {decided_1 & (decided_status_1 == REFUSED),   decided_0 & (decided_status_0 == REFUSED)};
assign event_released   = {decided_1 & (decided_status_1 == RELEASED),  decided_0 & (decided_status_0 == RELEASED)};
assign event_not_found  = {decided_1 & (decided_status_1 == NOT_FOUND), decided_0 & (decided_status_0 == NOT_FOUND)};
assign event_rejected   = {decided_1 & (decided_status_1 == REJECTED),  decided_0 & (decided_status_0 == REJECTED)};

assign occupancy_up_0   = last_bank_0 & ~{NUM_BANKS{table_op_0[0]}};
assign occupancy_down_0 = last_bank_0 & {NUM_BANKS{table_op_0[0]}};
assign occupancy_up_1   = last_bank_1 & ~{NUM_BANKS{table_op_1[0]}};
assign occupancy_down_1 = last_bank_1 & {NUM_BANKS{table_op_1[0]}};

endmodule
