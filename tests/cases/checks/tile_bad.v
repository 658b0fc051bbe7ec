// ===========================================================================
// tile_bad.v : netlist of the bad tile layout
// ===========================================================================
module dmr_tile (input a, output y);
  INVx1_ASAP7_75t_R u_one (.A(a), .Y(y));
endmodule
