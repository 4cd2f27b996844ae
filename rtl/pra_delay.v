// ----------------------------------------------------------------------------
// pra_delay.v  Request context pipeline beside the bank round trip
// ----------------------------------------------------------------------------
module pra_delay #(
    parameter WIDTH = 8,
    parameter DEPTH = 3
) (
    input              clk,
    input              rst,
    input              in_valid,
    input  [WIDTH-1:0] in_data,
    output             out_valid,
    output [WIDTH-1:0] out_data
);

reg [DEPTH-1:0]       valid_line;
reg [DEPTH*WIDTH-1:0] data_line;

always @(posedge clk) begin
    if (rst) begin
        valid_line <= {DEPTH{1'b0}};
    end else begin
        valid_line <= {valid_line[DEPTH-2:0], in_valid};
    end
end

always @(posedge clk) begin
    data_line <= {data_line[(DEPTH-1)*WIDTH-1:0], in_data};
end

assign out_valid = valid_line[DEPTH-1];
assign out_data  = data_line[DEPTH*WIDTH-1 -: WIDTH];

endmodule
