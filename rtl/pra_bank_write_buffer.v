// ----------------------------------------------------------------------------
// pra_bank_write_buffer.v  Committed entries waiting for the SRAM drain
// ----------------------------------------------------------------------------

module pra_bank_write_buffer #(
    parameter DEPTH             = 32,
    parameter COMMITS_IN_FLIGHT = 18
) (
    input                      clk,
    input                      rst,
    input                      flush,
    input                      scan_en,
    input      [1:0]           arriving,
    input      [1:0]           insert_valid,
    input      [19:0]          insert_bucket,
    input      [5:0]           insert_slot,
    input      [31:0]          insert_entry,
    input      [DEPTH-1:0]     remove,
    output reg [DEPTH-1:0]     record_valid,
    output     [DEPTH*10-1:0]  record_bucket,
    output     [DEPTH*3-1:0]   record_slot,
    output     [DEPTH*16-1:0]  record_entry,
    output reg                 almost_full,
    output reg                 idle
);

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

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

    function automatic [DEPTH-1:0] highest_set;
        input [DEPTH-1:0] bits;
        reg   [DEPTH-1:0] above;
        integer i;
        begin
            above = {DEPTH{1'b0}};
            for (i = DEPTH - 2; i >= 0; i = i - 1) begin
                above[i] = above[i+1] | bits[i+1];
            end
            highest_set = bits & ~above;
        end
    endfunction

    function automatic [7:0] count_ones;
        input [DEPTH-1:0] bits;
        integer i;
        begin
            count_ones = 8'd0;
            for (i = 0; i < DEPTH; i = i + 1) begin
                count_ones = count_ones + {7'd0, bits[i]};
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Incoming records
    // ------------------------------------------------------------------------

    wire [12:0] key_0;
    wire [12:0] key_1;
    wire [28:0] incoming_0;
    wire [28:0] incoming_1;
    wire        same_key;
    wire        take_0;
    wire        take_1;

    assign key_0 = {insert_bucket[9:0], insert_slot[2:0]};
    assign key_1 = {insert_bucket[19:10], insert_slot[5:3]};
    assign incoming_0 = {key_0, insert_entry[15:0]};
    assign incoming_1 = {key_1, insert_entry[31:16]};

    // Lane 1 is the younger decision, so its record wins a same-slot pair.
    assign same_key = insert_valid[0] && insert_valid[1] && (key_0 == key_1);
    assign take_0 = insert_valid[0] && !same_key;
    assign take_1 = insert_valid[1];

    // ------------------------------------------------------------------------
    // Replace or allocate
    // ------------------------------------------------------------------------

    // A record leaving at this edge through a drain write is not replaced in
    // place. The newer entry takes a position of its own and drains later.
    wire [DEPTH-1:0] live;
    wire [DEPTH-1:0] hit_0;
    wire [DEPTH-1:0] hit_1;
    wire             allocate_0;
    wire             allocate_1;
    wire [DEPTH-1:0] lowest_free;
    wire [DEPTH-1:0] highest_free;
    wire [DEPTH-1:0] from_0;
    wire [DEPTH-1:0] from_1;
    wire [DEPTH-1:0] load;

    assign live = record_valid & ~remove;

    genvar r;
    generate
        for (r = 0; r < DEPTH; r = r + 1) begin : g_hit
            wire [12:0] key;

            assign key = {record_bucket[10*r +: 10], record_slot[3*r +: 3]};
            assign hit_0[r] = live[r] && (key == key_0);
            assign hit_1[r] = live[r] && (key == key_1);
        end
    endgenerate

    assign allocate_0 = take_0 && !(|hit_0);
    assign allocate_1 = take_1 && !(|hit_1);

    // Lane 0 fills from the bottom and lane 1 from the top, so two new
    // records never need a second priority pass.
    assign lowest_free = lowest_set(~record_valid);
    assign highest_free = highest_set(~record_valid);

    assign from_0 = ({DEPTH{take_0}} & hit_0) | ({DEPTH{allocate_0}} & lowest_free);
    assign from_1 = ({DEPTH{take_1}} & hit_1) | ({DEPTH{allocate_1}} & highest_free);
    assign load = from_0 | from_1;

    // ------------------------------------------------------------------------
    // Record storage
    // ------------------------------------------------------------------------

    generate
        for (r = 0; r < DEPTH; r = r + 1) begin : g_record
            wire       gated_clk;
            reg [28:0] stored;

            pra_clock_gate u_gate (
                .clk         (clk),
                .enable      (load[r]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                stored <= from_1[r] ? incoming_1 : incoming_0;
            end

            assign record_bucket[10*r +: 10] = stored[28:19];
            assign record_slot[3*r +: 3] = stored[18:16];
            assign record_entry[16*r +: 16] = stored[15:0];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst || flush) begin
            record_valid <= {DEPTH{1'b0}};
        end else begin
            record_valid <= load | (record_valid & ~remove);
        end
    end

    // ------------------------------------------------------------------------
    // Flags
    // ------------------------------------------------------------------------

    // Every commit already in the bank counts as a new record, even one that
    // will replace a record, and a drain in progress is not credited. The flag
    // rises while fewer than COMMITS_IN_FLIGHT positions would stay free.
    wire [2:0] pending_count;
    wire [7:0] occupancy;

    assign pending_count = {2'd0, arriving[0]} + {2'd0, arriving[1]} + {2'd0, insert_valid[0]} + {2'd0, insert_valid[1]};
    assign occupancy = count_ones(record_valid) + {5'd0, pending_count};

    always @(posedge clk) begin
        if (rst) begin
            almost_full <= 1'b0;
            idle <= 1'b1;
        end else begin
            almost_full <= (occupancy > DEPTH - COMMITS_IN_FLIGHT);
            idle <= !(|record_valid) && !(|insert_valid) && !(|arriving);
        end
    end

endmodule
