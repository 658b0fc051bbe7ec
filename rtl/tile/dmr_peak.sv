// ===========================================================================
// dmr_peak.sv : per-orientation peak of the bin confidence
// ===========================================================================

module dmr_peak
  import dmr_pkg::*;
  import dmr_tile_pkg::*;
(
  input  logic                 clk,
  input  logic                 load_pairs,
  input  logic                 load_peak,
  input  logic                 row0,
  input  logic [CONF_BITS-1:0] level [N_BINS],
  output logic [CONF_BITS-1:0] conf  [ORIENTATIONS]
);

  // Up to four bins per orientation: pairs first, then the larger pair
  for (genvar o = 0; o < ORIENTATIONS; o++) begin : g_orientation
    localparam int COUNT = orientation_count(o);
    localparam int PAIRS = (COUNT + 1) / 2;

    logic [CONF_BITS-1:0] pair_peak [PAIRS];

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      localparam int FIRST  = orientation_bin(o, 2 * p);
      localparam int SECOND = 2 * p + 1 < COUNT ? orientation_bin(o, 2 * p + 1) : FIRST;

      always_ff @(posedge clk) begin
        if (load_pairs) begin
          pair_peak[p] <= level[FIRST] >= level[SECOND] ? level[FIRST] : level[SECOND];
        end
      end
    end

    // Row 0 has no window and gives confidence 0
    if (PAIRS == 1) begin : g_single
      always_ff @(posedge clk) begin
        if (load_peak) begin
          conf[o] <= row0 ? '0 : pair_peak[0];
        end
      end
    end else begin : g_double
      always_ff @(posedge clk) begin
        if (load_peak) begin
          conf[o] <= row0 ? '0 : pair_peak[0] >= pair_peak[1] ? pair_peak[0] : pair_peak[1];
        end
      end
    end
  end

endmodule
