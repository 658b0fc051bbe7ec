// ===========================================================================
// dmr_blend.sv : confidence weight and blend of filtered and raw pixel
// ===========================================================================

module dmr_blend
  import dmr_pkg::*;
  import dmr_tile_pkg::*;
(
  input  logic                          clk,
  input  logic [12:9]                   valid,
  input  logic                          smoothed_load,
  input  logic [31:0]                   smoothed_sample,
  input  logic                          row0,
  input  logic [CONF_BITS-1:0]          conf     [ORIENTATIONS],
  input  logic signed [FILTER_BITS-1:0] filtered [ORIENTATIONS],
  input  logic [PIX_BITS-1:0]           raw,
  input  logic                          ctl_enable,
  input  logic [7:0]                    ctl_thresh,
  input  logic [7:0]                    ctl_gain,
  output logic [PIX_BITS-1:0]           result
);

  localparam int PRODUCT_BITS = PIX_BITS + 11;

  // ===========================================================================
  // Effective confidence
  // ===========================================================================

  // Loaded with block b's sample as pixel 32b enters the peak stage, and held
  // for the 32 pixels of that block
  logic [31:0]          smoothed;
  logic [CONF_BITS-1:0] effective [ORIENTATIONS];

  always_ff @(posedge clk) begin
    if (smoothed_load) begin
      smoothed <= smoothed_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[9]) begin
      for (int o = 0; o < ORIENTATIONS; o++) begin
        effective[o] <= conf[o] >= smoothed[CONF_BITS*o +: CONF_BITS] ? conf[o] : smoothed[CONF_BITS*o +: CONF_BITS];
      end
    end
  end

  // ===========================================================================
  // Orientation and excess over the threshold
  // ===========================================================================

  logic [CONF_BITS-1:0]          excess [ORIENTATIONS];
  logic [ORIENTATIONS-1:0]       wins;
  logic [CONF_BITS-1:0]          excess_chosen;
  logic signed [FILTER_BITS-1:0] filtered_chosen;

  always_comb begin
    for (int o = 0; o < ORIENTATIONS; o++) begin
      excess[o] = effective[o] > ctl_thresh ? effective[o] - ctl_thresh : '0;
    end

    // Lowest index wins a tie
    for (int o = 0; o < ORIENTATIONS; o++) begin
      wins[o] = 1'b1;
      for (int j = 0; j < ORIENTATIONS; j++) begin
        if (j < o) begin
          wins[o] = wins[o] && effective[o] > effective[j];
        end else if (j > o) begin
          wins[o] = wins[o] && effective[o] >= effective[j];
        end
      end
    end

    excess_chosen   = '0;
    filtered_chosen = '0;
    for (int o = 0; o < ORIENTATIONS; o++) begin
      excess_chosen   = excess_chosen | (wins[o] ? excess[o] : '0);
      filtered_chosen = filtered_chosen | (wins[o] ? filtered[o] : '0);
    end
  end

  logic [CONF_BITS-1:0]          excess_q;
  logic signed [FILTER_BITS-1:0] filtered_q;
  logic [PIX_BITS-1:0]           raw_q;

  always_ff @(posedge clk) begin
    if (valid[10]) begin
      excess_q   <= ctl_enable && !row0 ? excess_chosen : '0;
      filtered_q <= filtered_chosen;
      raw_q      <= raw;
    end
  end

  // ===========================================================================
  // Weight
  // ===========================================================================

  logic [2*CONF_BITS-1:0]        scaled;
  logic [WEIGHT_BITS-1:0]        weight;
  logic signed [FILTER_BITS-1:0] step;
  logic [PIX_BITS-1:0]           raw_w;

  assign scaled = excess_q * ctl_gain;

  always_ff @(posedge clk) begin
    if (valid[11]) begin
      weight <= scaled >= 16'd4096 ? WEIGHT_BITS'(256) : WEIGHT_BITS'(scaled >> 4);
      step   <= filtered_q - signed'(FILTER_BITS'(raw_q));
      raw_w  <= raw_q;
    end
  end

  // ===========================================================================
  // Blend, round half up and saturate
  // ===========================================================================

  // X + floor(((Q - X) W + 128) / 256) as one sum over 256 X + 128
  logic signed [PRODUCT_BITS-1:0] blended;

  assign blended = PRODUCT_BITS'({raw_w, 8'd128}) + PRODUCT_BITS'(step) * PRODUCT_BITS'({1'b0, weight});

  always_ff @(posedge clk) begin
    if (valid[12]) begin
      if (blended < 0) begin
        result <= '0;
      end else if (blended[PRODUCT_BITS-2:8 + PIX_BITS] != '0) begin
        result <= '1;
      end else begin
        result <= blended[8 +: PIX_BITS];
      end
    end
  end

endmodule
