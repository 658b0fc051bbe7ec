// ===========================================================================
// vt_good.v : netlist within the SLVT share, for the Vt check
// ===========================================================================
module vt_good (input a, input b, output y);
  wire n1;
  wire n2;
  NAND2xp33_ASAP7_75t_R u_one (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_two (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u_three (.A(n2), .Y(y));
endmodule
