// ----------------------------------------------------------------------------
// pra_bank_probe_match.v  Probe lookup in write buffer and commits
// ----------------------------------------------------------------------------

module pra_bank_probe_match #(
    parameter DEPTH = 32
) (
    input                     clk,
    input                     rst,
    input                     probe_valid,
    input      [9:0]          probe_bucket,
    input      [14:0]         probe_fp,
    input      [DEPTH-1:0]    record_valid,
    input      [DEPTH*10-1:0] record_bucket,
    input      [DEPTH*3-1:0]  record_slot,
    input      [DEPTH*16-1:0] record_entry,
    input      [3:0]          pending_valid,
    input      [39:0]         pending_bucket,
    input      [11:0]         pending_slot,
    input      [63:0]         pending_entry,
    output reg                stage_valid,
    output reg [14:0]         stage_fp,
    output reg [3:0]          stage_sram,
    output reg [7:0]          overlay_hit,
    output reg [7:0]          overlay_used,
    output reg [7:0]          overlay_claim
);

    function automatic [7:0] slot_decode;
        input [2:0] slot;
        begin
            slot_decode = 8'd1 << slot;
        end
    endfunction

    wire [15:0] own_entry;

    assign own_entry = {1'b1, probe_fp};

    // ------------------------------------------------------------------------
    // Buffer records
    // ------------------------------------------------------------------------

    reg [7:0] buffer_hit;
    reg [7:0] buffer_used;
    reg [7:0] buffer_claim;
    reg [7:0] slot_mask;
    integer   r;

    always @(*) begin
        buffer_hit = 8'd0;
        buffer_used = 8'd0;
        buffer_claim = 8'd0;
        for (r = 0; r < DEPTH; r = r + 1) begin
            slot_mask = slot_decode(record_slot[3*r +: 3]);
            if (record_valid[r] && (record_bucket[10*r +: 10] == probe_bucket)) begin
                buffer_hit = buffer_hit | slot_mask;
                if (record_entry[16*r+15]) begin
                    buffer_used = buffer_used | slot_mask;
                end
                if (record_entry[16*r +: 16] == own_entry) begin
                    buffer_claim = buffer_claim | slot_mask;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Records not yet in the buffer, oldest first
    // ------------------------------------------------------------------------

    // A later pending record for the same slot hides every earlier one and
    // every buffer record.
    reg [7:0] overlay_hit_next;
    reg [7:0] overlay_used_next;
    reg [7:0] overlay_claim_next;
    reg [7:0] pending_mask;
    integer   p;
    integer   s;

    always @(*) begin
        overlay_hit_next = buffer_hit;
        overlay_used_next = buffer_used;
        overlay_claim_next = buffer_claim;
        for (p = 0; p < 4; p = p + 1) begin
            pending_mask = slot_decode(pending_slot[3*p +: 3]);
            if (!pending_valid[p] || (pending_bucket[10*p +: 10] != probe_bucket)) begin
                pending_mask = 8'd0;
            end
            for (s = 0; s < 8; s = s + 1) begin
                if (pending_mask[s]) begin
                    overlay_hit_next[s] = 1'b1;
                    overlay_used_next[s] = pending_entry[16*p+15];
                    overlay_claim_next[s] = (pending_entry[16*p +: 16] == own_entry);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= probe_valid;
        end
    end

    always @(posedge clk) begin
        stage_fp <= probe_fp;
        stage_sram <= 4'd1 << probe_bucket[9:8];
        overlay_hit <= overlay_hit_next;
        overlay_used <= overlay_used_next;
        overlay_claim <= overlay_claim_next;
    end

endmodule
