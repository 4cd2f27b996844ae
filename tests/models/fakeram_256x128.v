// ----------------------------------------------------------------------------
// fakeram_256x128.v  Single-port 256x128 SRAM simulation model
// ----------------------------------------------------------------------------

module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] mem [0:255];
    integer     row;

    // An unknown enable, or an enabled edge with an unknown write or
    // address, may have written any row, so every row becomes unknown.
    // Read data is defined only after an enabled edge, as in the PDK's view.
    always @(posedge clk) begin
        if ((ce_in !== 1'b0) && ((ce_in !== 1'b1) || (^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1))) begin
            if (we_in !== 1'b0) begin
                for (row = 0; row < 256; row = row + 1) begin
                    mem[row] <= {128{1'bx}};
                end
            end
            rd_out <= {128{1'bx}};
        end else if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
