// ===========================================================================
// dmr_corrector.sv : directional filters Q(o) on the colour difference
// ===========================================================================

module dmr_corrector
  import dmr_pkg::*;
  import dmr_tile_pkg::*;
(
  input  logic                          clk,
  input  logic [9:3]                    valid,
  input  logic [PIX_BITS-1:0]           row3     [3:5],
  input  logic [PIX_BITS-1:0]           row5     [1:7],
  input  logic [PIX_BITS-1:0]           row7     [1:7],
  output logic signed [FILTER_BITS-1:0] filtered [ORIENTATIONS],
  output logic [PIX_BITS-1:0]           raw
);

  localparam int D_BITS = PIX_BITS + 2;
  localparam int Q_BITS = PIX_BITS + 6;
  localparam int DELAY  = 6;

  // ===========================================================================
  // Colour differences
  // ===========================================================================

  logic signed [D_BITS-1:0]   d72;
  logic signed [D_BITS-1:0]   d74;
  logic signed [D_BITS-1:0]   d76;
  logic signed [D_BITS-1:0]   d34;
  logic signed [D_BITS-1:0]   d54;
  logic signed [D_BITS-1:0]   d52;
  logic signed [D_BITS-1:0]   d56;
  logic [PIX_BITS:0]          h;
  logic [PIX_BITS-1:0]        raw_early;

  function automatic logic signed [D_BITS-1:0] difference(logic [PIX_BITS-1:0] left,
                                                          logic [PIX_BITS-1:0] centre,
                                                          logic [PIX_BITS-1:0] right);
    return D_BITS'({centre, 1'b0}) - D_BITS'(left) - D_BITS'(right);
  endfunction

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      d72       <= difference(row7[1], row7[2], row7[3]);
      d74       <= difference(row7[3], row7[4], row7[5]);
      d76       <= difference(row7[5], row7[6], row7[7]);
      d34       <= difference(row3[3], row3[4], row3[5]);
      d54       <= difference(row5[3], row5[4], row5[5]);
      d52       <= difference(row5[1], row5[2], row5[3]);
      d56       <= difference(row5[5], row5[6], row5[7]);
      h         <= (PIX_BITS + 1)'(row7[3]) + (PIX_BITS + 1)'(row7[5]);
      raw_early <= row7[4];
    end
  end

  // ===========================================================================
  // Filter sums
  // ===========================================================================

  logic signed [Q_BITS-1:0] centre;
  logic signed [Q_BITS-1:0] sum [ORIENTATIONS];

  assign centre = Q_BITS'({h, 2'b00}) + Q_BITS'(4) + (Q_BITS'(d74) <<< 1);
  assign sum[0] = centre + Q_BITS'(d72) + Q_BITS'(d76);
  assign sum[1] = centre + Q_BITS'(d34) + Q_BITS'(d54);
  assign sum[2] = centre + (Q_BITS'(d52) <<< 1);
  assign sum[3] = centre + (Q_BITS'(d56) <<< 1);

  // ===========================================================================
  // Delay to the weight stage
  // ===========================================================================

  logic signed [FILTER_BITS-1:0] filtered_delay [DELAY][ORIENTATIONS];
  logic [PIX_BITS-1:0]           raw_delay      [DELAY];

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      for (int o = 0; o < ORIENTATIONS; o++) begin
        filtered_delay[0][o] <= FILTER_BITS'(sum[o] >>> 3);
      end
      raw_delay[0] <= raw_early;
    end
  end

  for (genvar s = 1; s < DELAY; s++) begin : g_delay
    always_ff @(posedge clk) begin
      if (valid[4+s]) begin
        filtered_delay[s] <= filtered_delay[s-1];
        raw_delay[s]      <= raw_delay[s-1];
      end
    end
  end

  assign filtered = filtered_delay[DELAY-1];
  assign raw      = raw_delay[DELAY-1];

endmodule
