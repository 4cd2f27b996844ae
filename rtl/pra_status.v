// ----------------------------------------------------------------------------
// pra_status.v  Bank flag capture, bank resets and pipe idle
// ----------------------------------------------------------------------------
module pra_status #(
    parameter NUM_BANKS = 8
) (
    input                      clk,
    input                      rst,

    input                      clear_start,
    output reg [NUM_BANKS-1:0] bank_rst,
    output reg [NUM_BANKS-1:0] bank_clear_start,

    input      [NUM_BANKS-1:0] almost_full,
    input      [NUM_BANKS-1:0] idle,
    input      [NUM_BANKS-1:0] clear_busy,
    output reg [NUM_BANKS-1:0] clear_busy_seen,
    output                     bank_full,

    input      [1:0]           lane_idle,
    output                     pipe_idle
);

// ----------------------------------------------------------------------------
// Bank controls
// ----------------------------------------------------------------------------
// One register per bank at the bus end. The bank reset is the synchronised
// reset one cycle later and is itself not reset.
always @(posedge clk) begin
    bank_rst <= {NUM_BANKS{rst}};
end

always @(posedge clk) begin
    if (rst) begin
        bank_clear_start <= {NUM_BANKS{1'b0}};
    end else begin
        bank_clear_start <= {NUM_BANKS{clear_start}};
    end
end

// ----------------------------------------------------------------------------
// Bank flags
// ----------------------------------------------------------------------------
// A bank clears its SRAMs after every reset, so busy is assumed until the
// bank itself reports.
reg [NUM_BANKS-1:0] full_seen;
reg [NUM_BANKS-1:0] idle_seen;

always @(posedge clk) begin
    if (rst) begin
        full_seen       <= {NUM_BANKS{1'b0}};
        idle_seen       <= {NUM_BANKS{1'b0}};
        clear_busy_seen <= {NUM_BANKS{1'b1}};
    end else begin
        full_seen       <= almost_full;
        idle_seen       <= idle;
        clear_busy_seen <= clear_busy;
    end
end

assign bank_full = |full_seen;
assign pipe_idle = (&lane_idle) & (&idle_seen);

endmodule
