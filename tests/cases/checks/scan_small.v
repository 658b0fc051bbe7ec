// ===========================================================================
// scan_small.v : ports of a two-chain block for the scan shift check
// ===========================================================================

module scan_small (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
endmodule
