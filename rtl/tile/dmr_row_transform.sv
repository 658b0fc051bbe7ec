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
  // Terms in carry-save form
  // ===========================================================================

  // A whole term with its carry-propagate add does not fit one clock, so the
  // tree of each term is written out and registered as a sum and a carry, and
  // the add is left to the bin stage. Each nonzero digit d of a coefficient
  // gives the row d x << j. A row takes x with its sign bit inverted (and ~x
  // for d = -1), and the constants that this leaves, -2^(22 + j) per row and
  // +2^j per negative digit, are gathered in one more row.
  typedef int taps_t [HALF_TAPS];

  function automatic int row_index(taps_t coefficients, int n, int j);
    int index = 0;
    for (int k = 0; k < n * CSD_DIGITS + j; k++) begin
      index += int'(csd_digit(coefficients[k / CSD_DIGITS], k % CSD_DIGITS) != 0);
    end
    return index;
  endfunction

  function automatic logic [F_BITS-1:0] correction(taps_t coefficients);
    logic [F_BITS-1:0] value = '0;
    for (int n = 0; n < HALF_TAPS; n++) begin
      for (int j = 0; j < CSD_DIGITS; j++) begin
        if (csd_digit(coefficients[n], j) != 0) begin
          value -= F_BITS'(1) << (PAIR_BITS - 1 + j);
        end
        if (csd_digit(coefficients[n], j) < 0) begin
          value += F_BITS'(1) << j;
        end
      end
    end
    return value;
  endfunction

  logic [F_BITS-1:0] term_sum   [N_TERMS];
  logic [F_BITS-1:0] term_carry [N_TERMS];

  for (genvar t = 0; t < N_TERMS; t++) begin : g_term
    localparam int                U            = term_u(t);
    localparam bit                ODD          = term_u_odd(t);
    localparam int                VECTOR       = term_vector(t);
    localparam taps_t             COEFFICIENTS = '{int'(coefficient(U, ODD, 0)), int'(coefficient(U, ODD, 1)),
                                                   int'(coefficient(U, ODD, 2)), int'(coefficient(U, ODD, 3))};
    localparam int                ROWS         = row_index(COEFFICIENTS, HALF_TAPS, 0) + 1;
    localparam logic [F_BITS-1:0] CORRECTION   = correction(COEFFICIENTS);

    logic [F_BITS-1:0] row [ROWS];
    logic [F_BITS-1:0] sum;
    logic [F_BITS-1:0] carry;

    for (genvar n = 0; n < HALF_TAPS; n++) begin : g_tap
      for (genvar j = 0; j < CSD_DIGITS; j++) begin : g_digit
        localparam int DIGIT = csd_digit(COEFFICIENTS[n], j);
        localparam int ROW   = row_index(COEFFICIENTS, n, j);

        if (DIGIT != 0) begin : g_row
          logic [PAIR_BITS-1:0] operand;

          assign operand = DIGIT > 0 ? vector[VECTOR][n] : ~vector[VECTOR][n];
          assign row[ROW] = F_BITS'({~operand[PAIR_BITS-1], operand[PAIR_BITS-2:0]}) << j;
        end
      end
    end
    assign row[ROWS-1] = CORRECTION;

    dmr_carry_save #(
      .ROWS  (ROWS),
      .WIDTH (F_BITS)
    ) u_tree (
      .row   (row),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      if (load_terms) begin
        term_sum[t]   <= sum;
        term_carry[t] <= carry;
      end
    end
  end

  // ===========================================================================
  // Bins
  // ===========================================================================

  // Sums are taken modulo 2^31, which is exact because |F| < 2^30. An absent
  // term has sign 0 and stands in as term 0.
  for (genvar i = 0; i < N_BINS; i++) begin : g_bin
    localparam int RE_A      = bin_term(i, 1'b0, 0) < 0 ? 0 : bin_term(i, 1'b0, 0);
    localparam int RE_B      = bin_term(i, 1'b0, 1) < 0 ? 0 : bin_term(i, 1'b0, 1);
    localparam int IM_A      = bin_term(i, 1'b1, 0) < 0 ? 0 : bin_term(i, 1'b1, 0);
    localparam int IM_B      = bin_term(i, 1'b1, 1) < 0 ? 0 : bin_term(i, 1'b1, 1);
    localparam int RE_SIGN_A = bin_sign(i, 1'b0, 0);
    localparam int RE_SIGN_B = bin_sign(i, 1'b0, 1);
    localparam int IM_SIGN_A = bin_sign(i, 1'b1, 0);
    localparam int IM_SIGN_B = bin_sign(i, 1'b1, 1);

    always_ff @(posedge clk) begin
      if (load_bins) begin
        f_re[i] <= F_BITS'(RE_SIGN_A) * signed'(term_sum[RE_A] + term_carry[RE_A])
                 + F_BITS'(RE_SIGN_B) * signed'(term_sum[RE_B] + term_carry[RE_B]);
        f_im[i] <= F_BITS'(IM_SIGN_A) * signed'(term_sum[IM_A] + term_carry[IM_A])
                 + F_BITS'(IM_SIGN_B) * signed'(term_sum[IM_B] + term_carry[IM_B]);
      end
    end
  end

endmodule
