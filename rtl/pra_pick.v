// ----------------------------------------------------------------------------
// pra_pick.v  Rotating first-available bank select
// ----------------------------------------------------------------------------
module pra_pick #(
    parameter NUM_BANKS = 8
) (
    input  [NUM_BANKS-1:0] ready,
    input  [NUM_BANKS-1:0] upper,
    output [NUM_BANKS-1:0] pick
);

// Banks at or above the rotation rank first, then the banks below it.
wire [NUM_BANKS-1:0] high     = ready & upper;
wire                 any_high = |high;

genvar bank;

generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : first
        localparam [NUM_BANKS:0]   SPAN  = 1 << bank;
        localparam [NUM_BANKS-1:0] BELOW = SPAN[NUM_BANKS-1:0] - 1'b1;

        wire high_first  = high[bank] & ~(|(high & BELOW));
        wire ready_first = ready[bank] & ~(|(ready & BELOW));

        assign pick[bank] = any_high ? high_first : ready_first;
    end
endgenerate

endmodule
