// ----------------------------------------------------------------------------
// pra_hash.v  Keyed hashes, candidate ports and held request
// ----------------------------------------------------------------------------
module pra_hash #(
    parameter NUM_BANKS = 8,
    parameter BLOCK_W   = 12
) (
    input                          clk,
    input                          rst,
    input                          scan_en,

    input                          head_valid,
    input  [129:0]                 head_data,
    output                         take,
    input                          issue,

    input  [11:0]                  port_base,
    input  [12:0]                  port_blocks,

    output                         held_valid,
    output [1:0]                   held_opcode,
    output                         held_outside,
    output [2:0]                   held_release_bank,
    output                         held_release_half,
    output [9:0]                   held_release_bucket,
    output                         held_own_half,
    output [31:0]                  held_fields,
    output [2:0]                   held_rotation,
    output [NUM_BANKS*BLOCK_W-1:0] held_offset,
    output [11:0]                  held_base,

    input                          half,
    output [NUM_BANKS*10-1:0]      held_bucket,
    output [NUM_BANKS*15-1:0]      held_fp
);

// ----------------------------------------------------------------------------
// Mask generator
// ----------------------------------------------------------------------------
// All masks come from one xorshift64 sequence, drawn in a fixed order for
// eight banks whatever NUM_BANKS is: GMASK (192 draws), RMASK (6), BMASK (9),
// FMASK (15), PBMASK (9), PFMASK (15), QMASK (2). The reference model draws
// the same.
function automatic [63:0] draw;
    input integer count;
    reg   [63:0]  state;
    integer       step;
    begin
        state = 64'h9E3779B97F4A7C15;
        for (step = 0; step < count; step = step + 1) begin
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
        end
        draw = state;
    end
endfunction

// A seed mask is 80 bits wide: the low 16 bits of the first draw of a pair
// and all 64 bits of the second. Callers use bits 79:0 of a pair.
function automatic [127:0] draw_pair;
    input integer first;
    begin
        draw_pair = {draw(first), draw(first + 1)};
    end
endfunction

function automatic [127:0] gmask;
    input integer bank;
    input integer index;
    begin
        gmask = draw_pair(2 * (bank * 12 + index) + 1);
    end
endfunction

function automatic [127:0] rmask;
    input integer index;
    begin
        rmask = draw_pair(193 + 2 * index);
    end
endfunction

function automatic [63:0] bmask;
    input integer index;
    begin
        bmask = draw(199 + index);
    end
endfunction

function automatic [63:0] fmask;
    input integer index;
    begin
        fmask = draw(208 + index);
    end
endfunction

function automatic [127:0] qmask;
    input integer index;
    begin
        qmask = draw_pair(247 + 2 * index);
    end
endfunction

// Port masks use bits 15:0 of their draws.
function automatic [63:0] pbmask;
    input integer index;
    begin
        pbmask = draw(223 + index);
    end
endfunction

function automatic [63:0] pfmask;
    input integer index;
    begin
        pfmask = draw(232 + index);
    end
endfunction

// ----------------------------------------------------------------------------
// Request fields
// ----------------------------------------------------------------------------
localparam [15:0]        BANKS_16   = NUM_BANKS;
localparam [BLOCK_W-1:0] BLOCK_ZERO = 0;

// The head entry holds port, seed, keyed tuple, fields and opcode.
wire [1:0]  opcode     = head_data[1:0];
wire [31:0] fields     = head_data[33:2];
wire [63:0] tuple      = head_data[97:34];
wire [15:0] seed       = head_data[113:98];
wire [15:0] port       = head_data[129:114];
wire        is_release = (opcode == 2'd1);
wire [79:0] seeded     = {tuple, seed};

// ----------------------------------------------------------------------------
// Port range
// ----------------------------------------------------------------------------
// A draw is cut to the smallest power of two that covers PORT_BLOCKS. A value
// past the range then loses that power's top bit.
wire [11:0] blocks_less = port_blocks[11:0] - 12'd1;
wire [11:0] smear_1     = blocks_less | (blocks_less >> 1);
wire [11:0] smear_2     = smear_1 | (smear_1 >> 2);
wire [11:0] smear_3     = smear_2 | (smear_2 >> 4);
wire [11:0] block_mask  = smear_3 | (smear_3 >> 8);
wire [11:0] fold_bit    = block_mask ^ (block_mask >> 1);

// release port split into block, half and bank
wire [15:0] port_group         = port / BANKS_16;
wire [15:0] port_block         = {1'b0, port_group[15:1]};
wire        port_half          = port_group[0];
wire [2:0]  port_bank          = port[2:0] - port_group[2:0] * BANKS_16[2:0];
wire [15:0] release_difference = port_block - {4'd0, port_base};
wire        release_below      = port_block < {4'd0, port_base};
wire        release_beyond     = release_difference >= {3'd0, port_blocks};
wire        outside            = release_below | release_beyond;

wire [BLOCK_W-1:0] release_offset = release_difference[BLOCK_W-1:0];

// ----------------------------------------------------------------------------
// Hashes of the request
// ----------------------------------------------------------------------------
wire [8:0]  tuple_row;
wire [14:0] tuple_fp;
wire [2:0]  rotation_draw;
wire        own_half;
wire [8:0]  release_row;

genvar bank;
genvar index;

generate
    for (index = 0; index < 9; index = index + 1) begin : row_bit
        localparam [63:0] TUPLE_MASK = bmask(index);
        localparam [63:0] PORT_MASK  = pbmask(index);
        assign tuple_row[index]   = ^(tuple & TUPLE_MASK);
        assign release_row[index] = tuple_row[index]
                                  ^ (^(release_offset[11:0] & PORT_MASK[15:4]))
                                  ^ (port_half & PORT_MASK[3])
                                  ^ (^(port_bank & PORT_MASK[2:0]));
    end

    for (index = 0; index < 15; index = index + 1) begin : fp_bit
        localparam [63:0] TUPLE_MASK = fmask(index);
        assign tuple_fp[index] = ^(tuple & TUPLE_MASK);
    end

    for (index = 0; index < 3; index = index + 1) begin : rotation_bit
        localparam [127:0] SEED_MASK = rmask(index);
        assign rotation_draw[index] = ^(seeded & SEED_MASK[79:0]);
    end
endgenerate

localparam [127:0] HALF_MASK = qmask(0);

assign own_half = ^(seeded & HALF_MASK[79:0]);

localparam [3:0] BANKS_4 = NUM_BANKS;

wire [2:0] rotation_wrap = rotation_draw - BANKS_4[2:0];
wire [2:0] rotation      = ({1'b0, rotation_draw} >= BANKS_4) ? rotation_wrap : rotation_draw;

// ----------------------------------------------------------------------------
// Candidate block offsets
// ----------------------------------------------------------------------------
// A release carries its own offset in every bank position, so the bucket
// hash below gives its key in its own bank.
wire [NUM_BANKS*BLOCK_W-1:0] offset;

generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : candidate
        wire [11:0] drawn;

        for (index = 0; index < 12; index = index + 1) begin : draw_bit
            localparam [127:0] SEED_MASK = gmask(bank, index);
            assign drawn[index] = ^(seeded & SEED_MASK[79:0]);
        end

        wire [11:0]        masked = drawn & block_mask;
        wire               over   = {1'b0, masked} >= port_blocks;
        wire [BLOCK_W-1:0] folded = BLOCK_ZERO | (masked ^ (fold_bit & {12{over}}));

        assign offset[bank*BLOCK_W +: BLOCK_W] = is_release ? release_offset : folded;
    end
endgenerate

// ----------------------------------------------------------------------------
// Held request
// ----------------------------------------------------------------------------
reg                         valid;
reg [1:0]                   opcode_q;
reg                         outside_q;
reg [2:0]                   release_bank_q;
reg                         release_half_q;
reg [9:0]                   release_bucket_q;
reg                         own_half_q;
reg [31:0]                  fields_q;
reg [2:0]                   rotation_q;
reg [8:0]                   tuple_row_q;
reg [14:0]                  tuple_fp_q;
reg [NUM_BANKS*BLOCK_W-1:0] offset_q;
reg [11:0]                  base_q;

wire capture = take & head_valid;
wire held_clk;

assign take = ~valid | issue;

always @(posedge clk) begin
    if (rst) begin
        valid <= 1'b0;
    end else if (take) begin
        valid <= head_valid;
    end
end

pra_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
);

always @(posedge held_clk) begin
    opcode_q         <= opcode;
    outside_q        <= outside;
    release_bank_q   <= port_bank;
    release_half_q   <= port_half;
    release_bucket_q <= {release_row[8], port_half, release_row[7:0]};
    own_half_q       <= own_half;
    fields_q         <= fields;
    rotation_q       <= rotation;
    tuple_row_q      <= tuple_row;
    tuple_fp_q       <= tuple_fp;
    offset_q         <= offset;
    base_q           <= port_base;
end

assign held_valid          = valid;
assign held_opcode         = opcode_q;
assign held_outside        = outside_q;
assign held_release_bank   = release_bank_q;
assign held_release_half   = release_half_q;
assign held_release_bucket = release_bucket_q;
assign held_own_half       = own_half_q;
assign held_fields         = fields_q;
assign held_rotation       = rotation_q;
assign held_offset         = offset_q;
assign held_base           = base_q;

// ----------------------------------------------------------------------------
// Buckets and fingerprints in the issue cycle
// ----------------------------------------------------------------------------
// The port part of each hash is finished here, after the half is chosen, to
// keep the offset draw and its fold alone in the hash cycle.
generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : probe
        localparam [2:0] BANK_ID = bank;

        wire [11:0] held = offset_q[bank*BLOCK_W +: 12];
        wire [8:0]  row;

        for (index = 0; index < 9; index = index + 1) begin : row_bit
            localparam [63:0] PORT_MASK = pbmask(index);
            localparam        BANK_TERM = ^(BANK_ID & PORT_MASK[2:0]);
            assign row[index] = tuple_row_q[index] ^ (^(held & PORT_MASK[15:4])) ^ (half & PORT_MASK[3]) ^ BANK_TERM;
        end

        for (index = 0; index < 15; index = index + 1) begin : fp_bit
            localparam [63:0] PORT_MASK = pfmask(index);
            localparam        BANK_TERM = ^(BANK_ID & PORT_MASK[2:0]);
            assign held_fp[bank*15 + index] = tuple_fp_q[index] ^ (^(held & PORT_MASK[15:4])) ^ (half & PORT_MASK[3]) ^ BANK_TERM;
        end

        assign held_bucket[bank*10 +: 10] = {row[8], half, row[7:0]};
    end
endgenerate

endmodule
