// ===========================================================================
// dmr_peak.sv : per-orientation peak of the bin confidence
// ===========================================================================

module dmr_peak
  import dmr_pkg::*;
  import dmr_tile_pkg::*;
(
  input  logic                 clk,
  input  logic                 load,
  input  logic                 row0,
  input  logic [CONF_BITS-1:0] level [N_BINS],
  output logic [CONF_BITS-1:0] conf  [ORIENTATIONS]
);

  function automatic logic [CONF_BITS-1:0] larger(logic [CONF_BITS-1:0] a, logic [CONF_BITS-1:0] b);
    return a >= b ? a : b;
  endfunction

  // Up to four bins per orientation, compared in pairs. A missing bin repeats
  // one of its pair.
  for (genvar o = 0; o < ORIENTATIONS; o++) begin : g_orientation
    localparam int COUNT = orientation_count(o);
    localparam int BIN_A = orientation_bin(o, 0);
    localparam int BIN_B = COUNT > 1 ? orientation_bin(o, 1) : BIN_A;
    localparam int BIN_C = COUNT > 2 ? orientation_bin(o, 2) : BIN_A;
    localparam int BIN_D = COUNT > 3 ? orientation_bin(o, 3) : BIN_C;

    logic [CONF_BITS-1:0] peak;

    assign peak = larger(larger(level[BIN_A], level[BIN_B]), larger(level[BIN_C], level[BIN_D]));

    // Row 0 has no window and gives confidence 0
    always_ff @(posedge clk) begin
      if (load) begin
        conf[o] <= row0 ? '0 : peak;
      end
    end
  end

endmodule
