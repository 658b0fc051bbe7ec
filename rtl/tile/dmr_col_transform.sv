// ===========================================================================
// dmr_col_transform.sv : column sums G of one 8-row column
// ===========================================================================

module dmr_col_transform
  import dmr_pkg::*;
  import dmr_tile_pkg::*;
(
  input  logic                              clk,
  input  logic                              load,
  input  logic [WIN_ROWS*PIX_BITS-1:0]      column,
  output logic signed [G_BITS-1:0]          result [N_COMPONENTS]
);

  // ===========================================================================
  // Pair sums and differences
  // ===========================================================================

  logic signed [SUM_BITS-1:0] pair_sum        [HALF_TAPS];
  logic signed [SUM_BITS-1:0] pair_difference [HALF_TAPS];

  always_ff @(posedge clk) begin
    if (load) begin
      for (int n = 0; n < HALF_TAPS; n++) begin
        pair_sum[n]        <= SUM_BITS'(column[PIX_BITS*n +: PIX_BITS]) + SUM_BITS'(column[PIX_BITS*(7-n) +: PIX_BITS]);
        pair_difference[n] <= SUM_BITS'(column[PIX_BITS*n +: PIX_BITS]) - SUM_BITS'(column[PIX_BITS*(7-n) +: PIX_BITS]);
      end
    end
  end

  // ===========================================================================
  // Constant products
  // ===========================================================================

  for (genvar c = 0; c < N_COMPONENTS; c++) begin : g_component
    localparam int K   = component_k(c);
    localparam bit ODD = component_odd(c);
    localparam logic signed [G_BITS-1:0] C0 = G_BITS'(coefficient(K, ODD, 0));
    localparam logic signed [G_BITS-1:0] C1 = G_BITS'(coefficient(K, ODD, 1));
    localparam logic signed [G_BITS-1:0] C2 = G_BITS'(coefficient(K, ODD, 2));
    localparam logic signed [G_BITS-1:0] C3 = G_BITS'(coefficient(K, ODD, 3));

    logic signed [G_BITS-1:0] operand [HALF_TAPS];

    for (genvar n = 0; n < HALF_TAPS; n++) begin : g_tap
      assign operand[n] = G_BITS'(ODD ? pair_difference[n] : pair_sum[n]);
    end

    assign result[c] = C0 * operand[0] + C1 * operand[1] + C2 * operand[2] + C3 * operand[3];
  end

endmodule
