// ===========================================================================
// dmr_reset.sv : registered core reset distribution
// ===========================================================================

module dmr_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_early_n,
  output logic reset_n
);

  // Two stages, the second feeding the top logic and every tile
  always_ff @(posedge clk) begin
    reset_early_n <= rst_n;
    reset_n       <= reset_early_n;
  end

endmodule
