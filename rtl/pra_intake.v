// ----------------------------------------------------------------------------
// pra_intake.v  Request lane input registers and skid entry
// ----------------------------------------------------------------------------
module pra_intake #(
    parameter GRANT_ROOM = 10
) (
    input          clk,
    input          rst,
    input          scan_en,

    input          req_valid,
    output         req_ready,
    input  [127:0] req_data,

    input  [63:0]  key,
    input          intake_hold,
    input          take,
    input          grant_sent,

    output         head_valid,
    output [129:0] head_data,
    output         lane_idle
);

// ----------------------------------------------------------------------------
// Entry state
// ----------------------------------------------------------------------------
reg         main_valid;
reg         skid_valid;
reg [129:0] main_data;
reg [129:0] skid_data;
reg         ready;
reg [3:0]   reserved;

// ----------------------------------------------------------------------------
// Keyed tuple
// ----------------------------------------------------------------------------
// The key and one chi layer are applied on the way in, which takes them out
// of the hash cycle. The key changes only while the slice is disabled and
// drained, so a request never waits here across a key change.
wire [63:0] keyed = {8'h00, req_data[95:80], req_data[79:48], req_data[39:32]} ^ key;
wire [63:0] tuple = keyed ^ (~{keyed[0], keyed[63:1]} & {keyed[1:0], keyed[63:2]});

// port, seed, keyed tuple, protocol, address index, tag and opcode
wire [129:0] pin_data = {req_data[127:96], tuple, req_data[47:16], req_data[1:0]};

wire fire      = req_valid & req_ready;
wire main_free = ~main_valid | take;
wire main_load = main_free & (skid_valid | fire);
wire skid_load = fire & ~main_free;

wire main_valid_next = main_free ? (skid_valid | fire) : 1'b1;
wire skid_valid_next = skid_valid ? ~main_free : skid_load;

// ----------------------------------------------------------------------------
// Grant places
// ----------------------------------------------------------------------------
// Every accepted request holds a place in its grant queue until its grant has
// left the link. The release arrives one cycle late from a register beside
// the grant pins, and the queue is sized for that.
wire [3:0] reserved_next = reserved + {3'b000, fire} - {3'b000, grant_sent};
wire       room_next     = reserved_next < GRANT_ROOM;
wire       ready_next    = ~skid_valid_next & room_next & ~intake_hold;

always @(posedge clk) begin
    if (rst) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
        ready      <= 1'b0;
        reserved   <= 4'd0;
    end else begin
        main_valid <= main_valid_next;
        skid_valid <= skid_valid_next;
        ready      <= ready_next;
        reserved   <= reserved_next;
    end
end

// ----------------------------------------------------------------------------
// Data registers
// ----------------------------------------------------------------------------
wire main_clk;
wire skid_clk;

pra_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
);

pra_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
);

always @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : pin_data;
end

always @(posedge skid_clk) begin
    skid_data <= pin_data;
end

// ----------------------------------------------------------------------------
// Outputs
// ----------------------------------------------------------------------------
// Ready is cut off during the synchronised reset so that no request is taken
// into registers that are being cleared.
assign req_ready  = ready & ~rst;
assign head_valid = main_valid;
assign head_data  = main_data;
assign lane_idle  = (reserved == 4'd0) & ~ready;

endmodule
