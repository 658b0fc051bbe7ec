// ===========================================================================
// dmr_tile_pkg.sv : tile widths and tables derived from the bin set
// ===========================================================================

package dmr_tile_pkg;

  import dmr_pkg::*;

  // ===========================================================================
  // Widths
  // ===========================================================================

  localparam int WIN_COLS     = 8;
  localparam int HALF_TAPS    = 4;
  localparam int MAX_INDEX    = 4;
  localparam int ORIENTATIONS = 4;
  localparam int SUM_BITS     = PIX_BITS + 2;
  localparam int G_BITS       = 22;
  localparam int PAIR_BITS    = G_BITS + 1;
  localparam int F_BITS       = 31;
  localparam int ABS_BITS     = F_BITS - 1;
  localparam int CSD_DIGITS   = 9;
  localparam int CONF_BITS    = 8;
  localparam int ACC_BITS     = CONF_BITS + 10;
  localparam int FILTER_BITS  = PIX_BITS + 2;
  localparam int WEIGHT_BITS  = 9;

  typedef struct packed {
    logic row0;
    logic brow_last;
    logic stripe_last;
  } row_flags_t;

  // ===========================================================================
  // Coefficients
  // ===========================================================================

  // Odd selects Ai, which is odd about n = 3.5 and multiplies pair differences
  function automatic logic signed [7:0] coefficient(int k, bit odd, int n);
    return odd ? COEF_IM[k][n] : COEF_RE[k][n];
  endfunction

  function automatic bit coefficient_used(int k, bit odd);
    for (int n = 0; n < HALF_TAPS; n++) begin
      if (coefficient(k, odd, n) != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Digit at a position of a constant in canonical signed-digit form
  function automatic int csd_digit(int value, int position);
    int rest  = value;
    int digit = 0;
    for (int k = 0; k <= position; k++) begin
      digit = rest % 2 == 0 ? 0 : 2 - (rest % 4 + 4) % 4;
      rest  = (rest - digit) / 2;
    end
    return digit;
  endfunction

  function automatic int magnitude_of(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int sign_of(int value);
    return value < 0 ? -1 : 1;
  endfunction

  // ===========================================================================
  // Key maps
  // ===========================================================================

  // Each table below is a map with one bit per key, and an index counts the
  // keys in use below it
  localparam int KEYS = 100;

  typedef logic [KEYS-1:0] key_map_t;

  function automatic int count_below(key_map_t map, int key);
    int count = 0;
    for (int k = 0; k < key; k++) begin
      count += int'(map[k]);
    end
    return count;
  endfunction

  function automatic int nth_key(key_map_t map, int index);
    int seen = 0;
    for (int key = 0; key < KEYS; key++) begin
      if (map[key]) begin
        if (seen == index) begin
          return key;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  // ===========================================================================
  // Column components
  // ===========================================================================

  // A component is the real (odd = 0) or imaginary (odd = 1) column sum of
  // one |v|, with key 2 |v| + odd
  function automatic key_map_t component_map();
    key_map_t map = '0;
    for (int i = 0; i < N_BINS; i++) begin
      for (int odd = 0; odd < 2; odd++) begin
        if (coefficient_used(magnitude_of(BIN_V[i]), odd[0])) begin
          map[2 * magnitude_of(BIN_V[i]) + odd] = 1'b1;
        end
      end
    end
    return map;
  endfunction

  localparam key_map_t COMPONENT_MAP = component_map();
  localparam int       N_COMPONENTS  = count_below(COMPONENT_MAP, 2 * MAX_INDEX + 2);

  function automatic int component_index(int v, bit odd);
    return count_below(COMPONENT_MAP, 2 * v + int'(odd));
  endfunction

  function automatic int component_k(int index);
    return nth_key(COMPONENT_MAP, index) / 2;
  endfunction

  function automatic bit component_odd(int index);
    return nth_key(COMPONENT_MAP, index) % 2 == 1;
  endfunction

  // ===========================================================================
  // Row terms
  // ===========================================================================

  // A term is the sum over n of part u_odd of A(|u|, n) times the pair sums
  // (u_odd = 0) or pair differences (u_odd = 1) of part v_odd of G(|v|).
  // Bins (u, v) and (u, -v) share their four terms.
  function automatic int term_key(int u, bit u_odd, int v, bit v_odd);
    return ((2 * u + int'(u_odd)) * (MAX_INDEX + 1) + v) * 2 + int'(v_odd);
  endfunction

  function automatic key_map_t term_map();
    key_map_t map = '0;
    for (int i = 0; i < N_BINS; i++) begin
      for (int kind = 0; kind < 4; kind++) begin
        int u     = magnitude_of(BIN_U[i]);
        int v     = magnitude_of(BIN_V[i]);
        bit u_odd = kind[1];
        bit v_odd = kind[0];
        if (coefficient_used(u, u_odd) && COMPONENT_MAP[2 * v + int'(v_odd)]) begin
          map[term_key(u, u_odd, v, v_odd)] = 1'b1;
        end
      end
    end
    return map;
  endfunction

  localparam key_map_t TERM_MAP = term_map();
  localparam int       N_TERMS  = count_below(TERM_MAP, KEYS);

  function automatic int term_index(int u, bit u_odd, int v, bit v_odd);
    int key = term_key(u, u_odd, v, v_odd);
    return TERM_MAP[key] ? count_below(TERM_MAP, key) : -1;
  endfunction

  function automatic int term_u(int index);
    return nth_key(TERM_MAP, index) / (4 * (MAX_INDEX + 1));
  endfunction

  function automatic bit term_u_odd(int index);
    return nth_key(TERM_MAP, index) / (2 * (MAX_INDEX + 1)) % 2 == 1;
  endfunction

  // Key 2 |v| + v_odd of the component that the term reads
  function automatic int term_component_key(int index);
    return nth_key(TERM_MAP, index) % (2 * (MAX_INDEX + 1));
  endfunction

  // ===========================================================================
  // Pair vectors
  // ===========================================================================

  // The pair sums (odd = 0) or differences (odd = 1) of one component across
  // the window, with key 2 (component key) + odd, formed only where a term
  // reads them
  function automatic key_map_t vector_map();
    key_map_t map = '0;
    for (int t = 0; t < N_TERMS; t++) begin
      map[2 * term_component_key(t) + int'(term_u_odd(t))] = 1'b1;
    end
    return map;
  endfunction

  localparam key_map_t VECTOR_MAP = vector_map();
  localparam int       N_VECTORS  = count_below(VECTOR_MAP, KEYS);

  function automatic int term_vector(int index);
    return count_below(VECTOR_MAP, 2 * term_component_key(index) + int'(term_u_odd(index)));
  endfunction

  function automatic int vector_component(int index);
    return count_below(COMPONENT_MAP, nth_key(VECTOR_MAP, index) / 2);
  endfunction

  function automatic bit vector_odd(int index);
    return nth_key(VECTOR_MAP, index) % 2 == 1;
  endfunction

  // ===========================================================================
  // Bins
  // ===========================================================================

  // With su, sv the signs of u and v:
  //   Re F = T(re, re) - su sv T(im, im)
  //   Im F = sv T(re, im) + su T(im, re)
  // where T(a, b) takes part a of A(|u|) and part b of G(|v|).
  function automatic int bin_term(int bin, bit imaginary, int slot);
    bit u_odd = slot == 1;
    return term_index(magnitude_of(BIN_U[bin]), u_odd, magnitude_of(BIN_V[bin]), imaginary ^ u_odd);
  endfunction

  function automatic int bin_sign(int bin, bit imaginary, int slot);
    int su = sign_of(BIN_U[bin]);
    int sv = sign_of(BIN_V[bin]);
    if (bin_term(bin, imaginary, slot) < 0) begin
      return 0;
    end
    if (!imaginary) begin
      return slot == 0 ? 1 : -su * sv;
    end
    return slot == 0 ? sv : su;
  endfunction

  // ===========================================================================
  // Orientations
  // ===========================================================================

  function automatic int orientation_count(int o);
    int count = 0;
    for (int i = 0; i < N_BINS; i++) begin
      count += int'(BIN_O[i] == o);
    end
    return count;
  endfunction

  function automatic int orientation_bin(int o, int k);
    int seen = 0;
    for (int i = 0; i < N_BINS; i++) begin
      if (BIN_O[i] == o) begin
        if (seen == k) begin
          return i;
        end
        seen++;
      end
    end
    return -1;
  endfunction

endpackage
