// ----------------------------------------------------------------------------
// pra_bank_drain.v  Read-merge-write drain for one SRAM
// ----------------------------------------------------------------------------

module pra_bank_drain #(
    parameter       DEPTH = 32,
    parameter [1:0] SRAM  = 2'd0
) (
    input                  clk,
    input                  rst,
    input                  clear,
    input                  probed,
    input  [DEPTH-1:0]     record_valid,
    input  [DEPTH*10-1:0]  record_bucket,
    input  [DEPTH*3-1:0]   record_slot,
    input  [DEPTH*16-1:0]  record_entry,
    input  [127:0]         sram_rdata,
    output                 sram_enable,
    output                 sram_write,
    output [7:0]           sram_addr,
    output [127:0]         sram_wdata,
    output [DEPTH-1:0]     remove
);

    function automatic [DEPTH-1:0] lowest_set;
        input [DEPTH-1:0] bits;
        reg   [DEPTH-1:0] below;
        integer i;
        begin
            below = {DEPTH{1'b0}};
            for (i = 1; i < DEPTH; i = i + 1) begin
                below[i] = below[i-1] | bits[i-1];
            end
            lowest_set = bits & ~below;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Record to drain next
    // ------------------------------------------------------------------------

    wire [DEPTH-1:0] own;
    wire [DEPTH-1:0] pick;
    reg  [7:0]       pick_row;
    reg  [2:0]       pick_slot;
    integer          r;

    genvar g;
    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : g_own
            assign own[g] = record_valid[g] && (record_bucket[10*g+8 +: 2] == SRAM);
        end
    endgenerate

    assign pick = lowest_set(own);

    always @(*) begin
        pick_row = 8'd0;
        pick_slot = 3'd0;
        for (r = 0; r < DEPTH; r = r + 1) begin
            if (pick[r]) begin
                pick_row = pick_row | record_bucket[10*r +: 8];
                pick_slot = pick_slot | record_slot[3*r +: 3];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read, then write back in the next cycle
    // ------------------------------------------------------------------------

    // The row read is not held. When a probe takes the SRAM in the cycle
    // after the read, the write is dropped and the record is picked again.
    reg              pending;
    reg [DEPTH-1:0]  chosen;
    reg [7:0]        chosen_row;
    reg [7:0]        chosen_slot_mask;
    wire             start_read;
    wire             write_back;

    assign start_read = !pending && (|own) && !probed && !clear;
    assign write_back = pending && !probed && !clear;

    always @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
        end else begin
            pending <= start_read;
        end
    end

    always @(posedge clk) begin
        if (start_read) begin
            chosen <= pick;
            chosen_row <= pick_row;
            chosen_slot_mask <= 8'd1 << pick_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Merged row
    // ------------------------------------------------------------------------

    // The entry is taken at the write, so a replacement that landed after the
    // read is the one written.
    reg [15:0] entry;

    always @(*) begin
        entry = 16'd0;
        for (r = 0; r < DEPTH; r = r + 1) begin
            if (chosen[r]) begin
                entry = entry | record_entry[16*r +: 16];
            end
        end
    end

    // zero during the clear
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            wire take_entry;
            wire keep_row;

            assign take_entry = chosen_slot_mask[s] && !clear;
            assign keep_row = !chosen_slot_mask[s] && !clear;
            assign sram_wdata[16*s +: 16] = ({16{take_entry}} & entry) | ({16{keep_row}} & sram_rdata[16*s +: 16]);
        end
    endgenerate

    assign sram_enable = start_read || write_back;
    assign sram_write = write_back;
    assign sram_addr = pending ? chosen_row : pick_row;
    assign remove = write_back ? chosen : {DEPTH{1'b0}};

endmodule
