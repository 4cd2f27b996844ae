// ----------------------------------------------------------------------------
// pra_config.v  Configuration registers, counters and enable sequence
// ----------------------------------------------------------------------------
module pra_config #(
    parameter NUM_BANKS = 8
) (
    input                      clk,
    input                      rst,
    input                      scan_en,

    output reg                 enable,
    output reg [11:0]          port_base,
    output reg [12:0]          port_blocks,
    output     [63:0]          key,
    output                     intake_hold,
    output reg                 clear_start,
    input      [NUM_BANKS-1:0] bank_clear_busy,
    input                      pipe_idle,

    input      [1:0]           event_granted,
    input      [1:0]           event_refused,
    input      [1:0]           event_released,
    input      [1:0]           event_not_found,
    input      [1:0]           event_rejected,
    input                      event_hold,
    input      [NUM_BANKS-1:0] occ_inc_0,
    input      [NUM_BANKS-1:0] occ_inc_1,
    input      [NUM_BANKS-1:0] occ_dec_0,
    input      [NUM_BANKS-1:0] occ_dec_1,

    output reg                 in_reset,
    input                      ring_req,
    input                      ring_write,
    input      [7:0]           ring_addr,
    input      [31:0]          ring_wdata,
    output reg                 ring_ack,
    output reg [7:0]           ring_status,
    output reg [31:0]          ring_rdata
);

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------

localparam [7:0]  ADDR_CTRL               = 8'h00;
localparam [7:0]  ADDR_PORT_BASE          = 8'h01;
localparam [7:0]  ADDR_PORT_BLOCKS        = 8'h02;
localparam [7:0]  ADDR_KEY_LO             = 8'h03;
localparam [7:0]  ADDR_KEY_HI             = 8'h04;
localparam [7:0]  ADDR_GRANTS             = 8'h08;
localparam [7:0]  ADDR_REFUSALS           = 8'h09;
localparam [7:0]  ADDR_RELEASES           = 8'h0A;
localparam [7:0]  ADDR_RELEASES_NOT_FOUND = 8'h0B;
localparam [7:0]  ADDR_HOLDS              = 8'h0C;
localparam [7:0]  ADDR_REJECTS            = 8'h0D;
localparam [7:0]  ADDR_OCCUPANCY          = 8'h10;
localparam [31:0] BANK_COUNT              = NUM_BANKS;
localparam [7:0]  ADDR_OCCUPANCY_END      = ADDR_OCCUPANCY + BANK_COUNT[7:0];

localparam [11:0] RESET_PORT_BASE         = 12'd64;
localparam [12:0] RESET_PORT_BLOCKS       = 13'd4032;
localparam [31:0] RESET_KEY_LO            = 32'h0F1E2D3C;
localparam [31:0] RESET_KEY_HI            = 32'h5A17C3E9;
localparam [13:0] PORT_BLOCK_LIMIT        = 14'd4096;

localparam [7:0]  STATUS_DONE             = 8'h01;
localparam [7:0]  STATUS_REFUSED          = 8'h02;
localparam [7:0]  STATUS_NO_REGISTER      = 8'h03;

localparam [1:0]  SEQUENCE_READY          = 2'd0;
localparam [1:0]  SEQUENCE_DRAIN          = 2'd1;
localparam [1:0]  SEQUENCE_CLEAR_STARTING = 2'd2;
localparam [1:0]  SEQUENCE_CLEARING       = 2'd3;

// ----------------------------------------------------------------------------
// Ring handshake, core half
// ----------------------------------------------------------------------------

wire request_seen;
reg  request_armed;

// The synchroniser resets to 1 and a request is served only after the line
// has been seen low, so a request raised across a core reset is never served.
pra_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (ring_req),
    .q   (request_seen)
);

always @(posedge clk) begin
    in_reset <= rst;
end

always @(posedge clk) begin
    if (rst)
        request_armed <= 1'b0;
    else if (!request_seen)
        request_armed <= 1'b1;
end

always @(posedge clk) begin
    if (rst)
        ring_ack <= 1'b0;
    else
        ring_ack <= request_seen & request_armed;
end

wire access       = request_seen & request_armed & ~ring_ack;
wire write_access = access & ring_write;

// ----------------------------------------------------------------------------
// Address decode
// ----------------------------------------------------------------------------

wire select_ctrl        = ring_addr == ADDR_CTRL;
wire select_port_base   = ring_addr == ADDR_PORT_BASE;
wire select_port_blocks = ring_addr == ADDR_PORT_BLOCKS;
wire select_key_lo      = ring_addr == ADDR_KEY_LO;
wire select_key_hi      = ring_addr == ADDR_KEY_HI;
wire select_counter     = (ring_addr >= ADDR_GRANTS) & (ring_addr <= ADDR_REJECTS);
wire select_occupancy   = (ring_addr >= ADDR_OCCUPANCY) & (ring_addr < ADDR_OCCUPANCY_END);
wire select_locked      = select_port_base | select_port_blocks | select_key_lo | select_key_hi;
wire select_known       = select_ctrl | select_locked | select_counter | select_occupancy;

// ----------------------------------------------------------------------------
// Write checks
// ----------------------------------------------------------------------------

reg  [1:0]  sequence_state;
wire        sequence_busy = sequence_state != SEQUENCE_READY;
wire        locked        = enable | sequence_busy;

wire [13:0] range_end     = {2'b00, port_base} + {1'b0, port_blocks};
wire        range_valid   = (port_blocks != 13'd0) & (range_end <= PORT_BLOCK_LIMIT);

wire        ctrl_refused  = ring_wdata[0] & ~enable & ~sequence_busy & ~range_valid;
wire        refused       = ring_write & ((select_locked & locked) | select_counter | select_occupancy | (select_ctrl & ctrl_refused));

wire        ctrl_write    = write_access & select_ctrl & ~ctrl_refused;
wire        disable_write = ctrl_write & ~ring_wdata[0];
wire        enable_start  = ctrl_write & ring_wdata[0] & ~enable & ~sequence_busy;
wire        reset_clear   = ctrl_write & ring_wdata[2];

wire        port_base_write   = write_access & select_port_base & ~locked;
wire        port_blocks_write = write_access & select_port_blocks & ~locked;
wire        key_lo_write      = write_access & select_key_lo & ~locked;
wire        key_hi_write      = write_access & select_key_hi & ~locked;
wire        config_write      = port_base_write | port_blocks_write | key_lo_write | key_hi_write;

// ----------------------------------------------------------------------------
// Enable sequence
// ----------------------------------------------------------------------------

reg  [1:0] idle_cycles;
reg        config_changed;
reg        enable_requested;
wire       banks_clearing = |bank_clear_busy;
wire       draining       = sequence_state == SEQUENCE_DRAIN;

// The drain ends only after pipe_idle has held for four cycles in a row,
// because the hold reaches req*_ready through a register and the bank idle
// flags arrive registered, so a request can enter after the hold is raised.
wire       drain_done   = draining & pipe_idle & (idle_cycles == 2'd3) & ~disable_write;
wire       clear_begin  = drain_done & config_changed;
wire       clear_done   = (sequence_state == SEQUENCE_CLEARING) & ~banks_clearing;
wire       sequence_end = (drain_done & ~config_changed) | clear_done;

always @(posedge clk) begin
    if (draining & pipe_idle)
        idle_cycles <= idle_cycles + 2'd1;
    else
        idle_cycles <= 2'd0;
end

// Reset leaves the flag low because the banks clear themselves after reset.
always @(posedge clk) begin
    if (rst)
        config_changed <= 1'b0;
    else if (config_write)
        config_changed <= 1'b1;
    else if (clear_begin)
        config_changed <= 1'b0;
end

// An ENABLE = 0 write during a clear lets the clear finish but keeps the
// slice disabled at its end. This also holds for the clear after reset.
always @(posedge clk) begin
    if (rst)
        enable_requested <= 1'b1;
    else if (disable_write)
        enable_requested <= 1'b0;
    else if (enable_start)
        enable_requested <= 1'b1;
end

// Reset enters the sequence at the clear wait, because the banks clear
// themselves after reset. The clear is seen to start before its end is
// awaited, since bank_clear_busy arrives several registers late.
always @(posedge clk) begin
    if (rst) begin
        sequence_state <= SEQUENCE_CLEAR_STARTING;
    end else begin
        case (sequence_state)
            SEQUENCE_READY:
                if (enable_start)
                    sequence_state <= SEQUENCE_DRAIN;
            SEQUENCE_DRAIN:
                if (disable_write)
                    sequence_state <= SEQUENCE_READY;
                else if (clear_begin)
                    sequence_state <= SEQUENCE_CLEAR_STARTING;
                else if (drain_done)
                    sequence_state <= SEQUENCE_READY;
            SEQUENCE_CLEAR_STARTING:
                if (banks_clearing)
                    sequence_state <= SEQUENCE_CLEARING;
            default:
                if (clear_done)
                    sequence_state <= SEQUENCE_READY;
        endcase
    end
end

always @(posedge clk) begin
    if (rst)
        clear_start <= 1'b0;
    else
        clear_start <= clear_begin;
end

always @(posedge clk) begin
    if (rst)
        enable <= 1'b1;
    else if (disable_write)
        enable <= 1'b0;
    else if (sequence_end & enable_requested)
        enable <= 1'b1;
end

assign intake_hold = rst | sequence_busy;

// ----------------------------------------------------------------------------
// Reset status
// ----------------------------------------------------------------------------

reg reset_seen;

always @(posedge clk) begin
    if (rst)
        reset_seen <= 1'b1;
    else if (reset_clear)
        reset_seen <= 1'b0;
end

// ----------------------------------------------------------------------------
// Port range and key
// ----------------------------------------------------------------------------

wire port_base_clk;
wire port_blocks_clk;
wire key_lo_clk;
wire key_hi_clk;
reg  [31:0] key_lo;
reg  [31:0] key_hi;

// Each register has its own gate, opened by its write or by rst, so the reset
// value loads through the same clock.
pra_clock_gate u_port_base_gate (
    .clk         (clk),
    .enable      (rst | port_base_write),
    .test_enable (scan_en),
    .gated_clk   (port_base_clk)
);

pra_clock_gate u_port_blocks_gate (
    .clk         (clk),
    .enable      (rst | port_blocks_write),
    .test_enable (scan_en),
    .gated_clk   (port_blocks_clk)
);

pra_clock_gate u_key_lo_gate (
    .clk         (clk),
    .enable      (rst | key_lo_write),
    .test_enable (scan_en),
    .gated_clk   (key_lo_clk)
);

pra_clock_gate u_key_hi_gate (
    .clk         (clk),
    .enable      (rst | key_hi_write),
    .test_enable (scan_en),
    .gated_clk   (key_hi_clk)
);

always @(posedge port_base_clk) begin
    port_base <= rst ? RESET_PORT_BASE : ring_wdata[11:0];
end

always @(posedge port_blocks_clk) begin
    port_blocks <= rst ? RESET_PORT_BLOCKS : ring_wdata[12:0];
end

always @(posedge key_lo_clk) begin
    key_lo <= rst ? RESET_KEY_LO : ring_wdata;
end

always @(posedge key_hi_clk) begin
    key_hi <= rst ? RESET_KEY_HI : ring_wdata;
end

assign key = {key_hi, key_lo};

// ----------------------------------------------------------------------------
// Event registers
// ----------------------------------------------------------------------------

reg [1:0]           granted_events;
reg [1:0]           refused_events;
reg [1:0]           released_events;
reg [1:0]           not_found_events;
reg [1:0]           rejected_events;
reg                 hold_event;
reg [NUM_BANKS-1:0] claim_events_0;
reg [NUM_BANKS-1:0] claim_events_1;
reg [NUM_BANKS-1:0] free_events_0;
reg [NUM_BANKS-1:0] free_events_1;

always @(posedge clk) begin
    granted_events   <= event_granted;
    refused_events   <= event_refused;
    released_events  <= event_released;
    not_found_events <= event_not_found;
    rejected_events  <= event_rejected;
    hold_event       <= event_hold;
    claim_events_0   <= occ_inc_0;
    claim_events_1   <= occ_inc_1;
    free_events_0    <= occ_dec_0;
    free_events_1    <= occ_dec_1;
end

// ----------------------------------------------------------------------------
// Event counters
// ----------------------------------------------------------------------------

reg [31:0] grants;
reg [31:0] refusals;
reg [31:0] releases;
reg [31:0] releases_not_found;
reg [31:0] holds;
reg [31:0] rejects;

wire [1:0] granted_count   = {1'b0, granted_events[0]} + {1'b0, granted_events[1]};
wire [1:0] refused_count   = {1'b0, refused_events[0]} + {1'b0, refused_events[1]};
wire [1:0] released_count  = {1'b0, released_events[0]} + {1'b0, released_events[1]};
wire [1:0] not_found_count = {1'b0, not_found_events[0]} + {1'b0, not_found_events[1]};
wire [1:0] rejected_count  = {1'b0, rejected_events[0]} + {1'b0, rejected_events[1]};

always @(posedge clk) begin
    if (rst) begin
        grants             <= 32'd0;
        refusals           <= 32'd0;
        releases           <= 32'd0;
        releases_not_found <= 32'd0;
        holds              <= 32'd0;
        rejects            <= 32'd0;
    end else begin
        grants             <= grants + {30'd0, granted_count};
        refusals           <= refusals + {30'd0, refused_count};
        releases           <= releases + {30'd0, released_count};
        releases_not_found <= releases_not_found + {30'd0, not_found_count};
        holds              <= holds + {31'd0, hold_event};
        rejects            <= rejects + {30'd0, rejected_count};
    end
end

// ----------------------------------------------------------------------------
// Occupancy counters
// ----------------------------------------------------------------------------

wire [14*NUM_BANKS-1:0] occupancy;

genvar b;
generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_occupancy
        wire [1:0]  claims = {1'b0, claim_events_0[b]} + {1'b0, claim_events_1[b]};
        wire [1:0]  frees  = {1'b0, free_events_0[b]} + {1'b0, free_events_1[b]};
        wire [2:0]  change = {1'b0, claims} - {1'b0, frees};
        reg  [13:0] entries;

        always @(posedge clk) begin
            if (rst | clear_start)
                entries <= 14'd0;
            else
                entries <= entries + {{11{change[2]}}, change};
        end

        assign occupancy[14*b +: 14] = entries;
    end
endgenerate

// ----------------------------------------------------------------------------
// Read multiplexer
// ----------------------------------------------------------------------------

reg [31:0] read_value;
integer    bank;

always @(*) begin
    case (ring_addr)
        ADDR_CTRL:               read_value = {29'd0, reset_seen, sequence_busy, enable};
        ADDR_PORT_BASE:          read_value = {20'd0, port_base};
        ADDR_PORT_BLOCKS:        read_value = {19'd0, port_blocks};
        ADDR_KEY_LO:             read_value = key_lo;
        ADDR_KEY_HI:             read_value = key_hi;
        ADDR_GRANTS:             read_value = grants;
        ADDR_REFUSALS:           read_value = refusals;
        ADDR_RELEASES:           read_value = releases;
        ADDR_RELEASES_NOT_FOUND: read_value = releases_not_found;
        ADDR_HOLDS:              read_value = holds;
        ADDR_REJECTS:            read_value = rejects;
        default:                 read_value = 32'd0;
    endcase
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin
        if (ring_addr == ADDR_OCCUPANCY + bank[7:0])
            read_value = {18'd0, occupancy[14*bank +: 14]};
    end
end

// ----------------------------------------------------------------------------
// Answer registers
// ----------------------------------------------------------------------------

// Status and read data are held for the ring side and stay outside the core
// reset, so a reset that lands while the acknowledge crosses cannot change
// the answer under it. They load only on an access.
wire answer_clk;

pra_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
);

always @(posedge answer_clk) begin
    if (!select_known)
        ring_status <= STATUS_NO_REGISTER;
    else if (refused)
        ring_status <= STATUS_REFUSED;
    else
        ring_status <= STATUS_DONE;
end

always @(posedge answer_clk) begin
    ring_rdata <= ring_write ? 32'd0 : read_value;
end

endmodule
