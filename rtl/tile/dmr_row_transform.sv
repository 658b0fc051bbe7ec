// ===========================================================================
// dmr_row_transform.sv : bin transforms F from the column window
// ===========================================================================

module dmr_row_transform
  import dmr_pkg::*;
  import dmr_tile_pkg::*;
(
  input  logic                     clk,
  input  logic                     load_vectors,
  input  logic                     load_terms,
  input  logic                     load_bins,
  input  logic signed [G_BITS-1:0] window [WIN_COLS][N_COMPONENTS],
  output logic signed [F_BITS-1:0] f_re   [N_BINS],
  output logic signed [F_BITS-1:0] f_im   [N_BINS]
);

  logic signed [PAIR_BITS-1:0] vector [N_VECTORS][HALF_TAPS];
  logic signed [F_BITS-1:0]    term   [N_TERMS];

  // ===========================================================================
  // Pair sums and differences of column results
  // ===========================================================================

  for (genvar p = 0; p < N_VECTORS; p++) begin : g_vector
    localparam int COMPONENT = vector_component(p);
    localparam bit ODD       = vector_odd(p);

    always_ff @(posedge clk) begin
      if (load_vectors) begin
        for (int n = 0; n < HALF_TAPS; n++) begin
          if (ODD) begin
            vector[p][n] <= PAIR_BITS'(window[n][COMPONENT]) - PAIR_BITS'(window[WIN_COLS-1-n][COMPONENT]);
          end else begin
            vector[p][n] <= PAIR_BITS'(window[n][COMPONENT]) + PAIR_BITS'(window[WIN_COLS-1-n][COMPONENT]);
          end
        end
      end
    end
  end

  // ===========================================================================
  // Terms
  // ===========================================================================

  for (genvar t = 0; t < N_TERMS; t++) begin : g_term
    localparam int U      = term_u(t);
    localparam bit ODD    = term_u_odd(t);
    localparam int VECTOR = term_vector(t);

    always_ff @(posedge clk) begin
      if (load_terms) begin
        term[t] <= F_BITS'(coefficient(U, ODD, 0)) * F_BITS'(vector[VECTOR][0])
                 + F_BITS'(coefficient(U, ODD, 1)) * F_BITS'(vector[VECTOR][1])
                 + F_BITS'(coefficient(U, ODD, 2)) * F_BITS'(vector[VECTOR][2])
                 + F_BITS'(coefficient(U, ODD, 3)) * F_BITS'(vector[VECTOR][3]);
      end
    end
  end

  // ===========================================================================
  // Bins
  // ===========================================================================

  // Sums are taken modulo 2^31, which is exact because |F| < 2^30
  for (genvar i = 0; i < N_BINS; i++) begin : g_bin
    logic signed [F_BITS-1:0] re_part [2];
    logic signed [F_BITS-1:0] im_part [2];

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      localparam int RE_TERM = bin_term(i, 1'b0, slot);
      localparam int RE_SIGN = bin_sign(i, 1'b0, slot);
      localparam int IM_TERM = bin_term(i, 1'b1, slot);
      localparam int IM_SIGN = bin_sign(i, 1'b1, slot);

      if (RE_SIGN > 0) begin : g_re_plus
        assign re_part[slot] = term[RE_TERM];
      end else if (RE_SIGN < 0) begin : g_re_minus
        assign re_part[slot] = -term[RE_TERM];
      end else begin : g_re_none
        assign re_part[slot] = '0;
      end

      if (IM_SIGN > 0) begin : g_im_plus
        assign im_part[slot] = term[IM_TERM];
      end else if (IM_SIGN < 0) begin : g_im_minus
        assign im_part[slot] = -term[IM_TERM];
      end else begin : g_im_none
        assign im_part[slot] = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (load_bins) begin
        f_re[i] <= re_part[0] + re_part[1];
        f_im[i] <= im_part[0] + im_part[1];
      end
    end
  end

endmodule
