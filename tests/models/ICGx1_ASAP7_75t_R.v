// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  Integrated clock gate behavioural model
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    // enable latch, open while CLK is low
    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
