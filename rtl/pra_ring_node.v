// ----------------------------------------------------------------------------
// pra_ring_node.v  Register ring node and ring half of the crossing
// ----------------------------------------------------------------------------
module pra_ring_node (
    input             ring_clk,
    input             ring_rst,
    input      [3:0]  slice_id,

    input      [7:0]  in_data,
    input             in_frame,
    output reg [7:0]  out_data,
    output reg        out_frame,

    output reg        core_req,
    output reg        core_write,
    output reg [7:0]  core_addr,
    output reg [31:0] core_wdata,
    input             core_ack,
    input      [7:0]  core_status,
    input      [31:0] core_rdata,
    input             core_in_reset
);

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------

localparam [4:0] SYMBOL_HEADER      = 5'd0;
localparam [4:0] SYMBOL_ADDRESS     = 5'd1;
localparam [4:0] SYMBOL_DATA_FIRST  = 5'd2;
localparam [4:0] SYMBOL_DATA_LAST   = 5'd5;
localparam [4:0] SYMBOL_LAST_WAIT   = 5'd13;
localparam [4:0] SYMBOL_STATUS      = 5'd14;
localparam [4:0] SYMBOL_READ_0      = 5'd15;
localparam [4:0] SYMBOL_READ_1      = 5'd16;
localparam [4:0] SYMBOL_READ_2      = 5'd17;
localparam [4:0] SYMBOL_READ_3      = 5'd18;
localparam [4:0] SYMBOL_PAST_FRAME  = 5'd19;
localparam [4:0] SYMBOL_NONE        = 5'd31;

localparam [7:0] STATUS_CORE_RESET  = 8'h04;
localparam [7:0] STATUS_NO_ANSWER   = 8'h05;

// ----------------------------------------------------------------------------
// Synchronisers from the core
// ----------------------------------------------------------------------------

wire ack_seen;
wire core_reset_seen;

pra_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
) u_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_ack),
    .q   (ack_seen)
);

pra_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
) u_core_reset_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_in_reset),
    .q   (core_reset_seen)
);

// ----------------------------------------------------------------------------
// Input register and symbol counter
// ----------------------------------------------------------------------------

reg [7:0] symbol_data;
reg       symbol_frame;
reg [4:0] symbol_index;

always @(posedge ring_clk) begin
    if (ring_rst) begin
        symbol_data  <= 8'd0;
        symbol_frame <= 1'b0;
    end else begin
        symbol_data  <= in_data;
        symbol_frame <= in_frame;
    end
end

// Index 31 marks the rest of a frame whose header was not seen, as after a
// ring reset. Such symbols leave as idle until an idle symbol arrives,
// because downstream nodes would parse any of them as a header.
always @(posedge ring_clk) begin
    if (ring_rst | (symbol_index == SYMBOL_NONE))
        symbol_index <= in_frame ? SYMBOL_NONE : SYMBOL_HEADER;
    else if (!symbol_frame)
        symbol_index <= SYMBOL_HEADER;
    else if (symbol_index != SYMBOL_PAST_FRAME)
        symbol_index <= symbol_index + 5'd1;
end

wire muted = symbol_index == SYMBOL_NONE;

// ----------------------------------------------------------------------------
// Frame decode
// ----------------------------------------------------------------------------

reg  selected;

wire header      = symbol_frame & (symbol_index == SYMBOL_HEADER);
wire slice_match = symbol_data[7:4] == slice_id;
wire address     = selected & symbol_frame & (symbol_index == SYMBOL_ADDRESS);
wire data_byte   = selected & symbol_frame & (symbol_index >= SYMBOL_DATA_FIRST) & (symbol_index <= SYMBOL_DATA_LAST);
wire start       = selected & symbol_frame & (symbol_index == SYMBOL_DATA_LAST);
wire answer_slot = selected & symbol_frame & (symbol_index >= SYMBOL_STATUS) & (symbol_index <= SYMBOL_READ_3);

always @(posedge ring_clk) begin
    if (ring_rst)
        selected <= 1'b0;
    else if (header)
        selected <= slice_match;
end

// ----------------------------------------------------------------------------
// Held request
// ----------------------------------------------------------------------------

// These registers load only between the header and symbol 5 of a frame for
// this slice. A pending request always ends by symbol 13 or by the end of its
// frame, so they never change while core_req is high.
always @(posedge ring_clk) begin
    if (header & slice_match)
        core_write <= symbol_data[3];
end

always @(posedge ring_clk) begin
    if (address)
        core_addr <= symbol_data;
end

always @(posedge ring_clk) begin
    if (data_byte)
        core_wdata <= {symbol_data, core_wdata[31:8]};
end

// ----------------------------------------------------------------------------
// Request and answer
// ----------------------------------------------------------------------------

reg  [7:0]  answer_status;
reg  [31:0] answer_data;

// A core reset seen together with the acknowledge still ends the access with
// the reset status, because the reset may have undone a write.
wire time_up       = ~symbol_frame | (symbol_index == SYMBOL_LAST_WAIT);
wire answer_taken  = core_req & ack_seen & ~core_reset_seen;
wire access_failed = core_req & (core_reset_seen | (~ack_seen & time_up));
wire start_refused = start & (core_reset_seen | ack_seen);
wire answer_load   = answer_taken | access_failed | start_refused;

always @(posedge ring_clk) begin
    if (ring_rst)
        core_req <= 1'b0;
    else if (start)
        core_req <= ~(core_reset_seen | ack_seen);
    else if (ack_seen | core_reset_seen | time_up)
        core_req <= 1'b0;
end

always @(posedge ring_clk) begin
    if (answer_load) begin
        answer_status <= answer_taken ? core_status : (core_reset_seen ? STATUS_CORE_RESET : STATUS_NO_ANSWER);
        answer_data   <= answer_taken ? core_rdata : 32'd0;
    end
end

// ----------------------------------------------------------------------------
// Output register
// ----------------------------------------------------------------------------

reg [7:0] answer_byte;

always @(*) begin
    case (symbol_index)
        SYMBOL_STATUS: answer_byte = answer_status;
        SYMBOL_READ_0: answer_byte = answer_data[7:0];
        SYMBOL_READ_1: answer_byte = answer_data[15:8];
        SYMBOL_READ_2: answer_byte = answer_data[23:16];
        default:       answer_byte = answer_data[31:24];
    endcase
end

always @(posedge ring_clk) begin
    if (ring_rst | muted) begin
        out_data  <= 8'd0;
        out_frame <= 1'b0;
    end else begin
        out_data  <= answer_slot ? answer_byte : symbol_data;
        out_frame <= symbol_frame;
    end
end

endmodule
