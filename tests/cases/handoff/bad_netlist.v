// ----------------------------------------------------------------------------
// bad_netlist.v  Top whose cells do not link
// ----------------------------------------------------------------------------
// NAND2x9 is no kit cell, and the bank instance names a pin that the bank
// does not have.
module pra_top (clk, req0_valid, gnt0_valid);
  input clk;
  input req0_valid;
  output gnt0_valid;
  wire n1;
  NAND2x9_ASAP7_75t_R u_gate (.A(req0_valid), .B(clk), .Y(n1));
  pra_bank \bank[0].u_bank  (.clk(clk), .probe_valid_0(n1), .no_such_pin(n1), .idle(gnt0_valid));
endmodule
