// ----------------------------------------------------------------------------
// pra_grant.v  Grant queue and grant link output registers
// ----------------------------------------------------------------------------
module pra_grant #(
    parameter DEPTH = 9
) (
    input         clk,
    input         rst,
    input         scan_en,

    input         grant_valid,
    input  [50:0] grant_data,

    output        gnt_valid,
    input         gnt_ready,
    output [63:0] gnt_data,

    output reg    grant_sent
);

// ----------------------------------------------------------------------------
// Output registers
// ----------------------------------------------------------------------------
// gnt_ready goes straight to the load of these registers, because a ready
// sampled one cycle late would repeat a grant after every transfer. Every
// next state is formed in advance for both cases, so gnt_ready only selects
// between them, and it reaches the wide data register as a clock gate
// enable rather than as the select of 51 multiplexers.
reg        out_valid;
reg [50:0] out_data;
wire       out_clk;

wire open  = ~out_valid | gnt_ready;
wire moved = out_valid & gnt_ready;

// ----------------------------------------------------------------------------
// Queue
// ----------------------------------------------------------------------------
// A decision goes straight to the output registers when the queue is empty
// and they are open, else it waits in the queue.
reg  [3:0]          head;
reg  [3:0]          tail;
reg  [3:0]          count;
wire [DEPTH*51-1:0] stored;
reg  [50:0]         head_entry;
integer             index;

always @(*) begin
    head_entry = 51'd0;
    for (index = 0; index < DEPTH; index = index + 1) begin
        if (head == index[3:0]) begin
            head_entry = stored[index*51 +: 51];
        end
    end
end

localparam [3:0] LAST = DEPTH - 1;

wire empty = count == 4'd0;

wire [3:0] head_step = (head == LAST) ? 4'd0 : head + 4'd1;
wire [3:0] tail_step = (tail == LAST) ? 4'd0 : tail + 4'd1;

// next state when the output registers are open
wire        open_push  = grant_valid & ~empty;
wire [3:0]  open_head  = empty ? head : head_step;
wire [3:0]  open_tail  = open_push ? tail_step : tail;
wire [3:0]  open_count = empty ? 4'd0 : count - {3'd0, ~grant_valid};
wire        open_valid = grant_valid | ~empty;
wire [50:0] open_data  = empty ? grant_data : head_entry;

// next state when they hold their grant
wire [3:0]  held_tail  = grant_valid ? tail_step : tail;
wire [3:0]  held_count = count + {3'd0, grant_valid};

wire push = open ? open_push : grant_valid;

always @(posedge clk) begin
    if (rst) begin
        head       <= 4'd0;
        tail       <= 4'd0;
        count      <= 4'd0;
        out_valid  <= 1'b0;
        grant_sent <= 1'b0;
    end else begin
        head       <= open ? open_head : head;
        tail       <= open ? open_tail : held_tail;
        count      <= open ? open_count : held_count;
        out_valid  <= open ? open_valid : 1'b1;
        grant_sent <= moved;
    end
end

pra_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (open),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
);

always @(posedge out_clk) begin
    out_data <= open_data;
end

// Entries load only under back-pressure, each behind its own clock gate.
genvar slot;

generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : queue
        localparam [3:0] INDEX = slot;

        wire       entry_clk;
        reg [50:0] value;

        pra_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push & (tail == INDEX)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always @(posedge entry_clk) begin
            value <= grant_data;
        end

        assign stored[slot*51 +: 51] = value;
    end
endgenerate

// ----------------------------------------------------------------------------
// Link
// ----------------------------------------------------------------------------
// Valid is cut off during the synchronised reset, like ready on the lanes.
assign gnt_valid = out_valid & ~rst;
assign gnt_data  = {out_data[50:3], 13'd0, out_data[2:0]};

endmodule
