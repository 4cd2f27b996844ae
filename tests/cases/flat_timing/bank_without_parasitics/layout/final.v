// ----------------------------------------------------------------------------
// final.v  Bank sign-off folder without its parasitics
// ----------------------------------------------------------------------------
// flat_timing must stop on the missing SPEF before it reads this netlist.
module pra_bank ();
endmodule
