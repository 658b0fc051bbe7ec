// ===========================================================================
// dmr_magnitude.sv : bin magnitude scaled and limited to confidence
// ===========================================================================

module dmr_magnitude
  import dmr_pkg::*;
  import dmr_tile_pkg::*;
(
  input  logic                     clk,
  input  logic                     load_abs,
  input  logic                     load_level,
  input  logic signed [F_BITS-1:0] f_re  [N_BINS],
  input  logic signed [F_BITS-1:0] f_im  [N_BINS],
  output logic [CONF_BITS-1:0]     level [N_BINS]
);

  localparam int SUM_WIDTH = ABS_BITS + 4;
  localparam int SHIFT     = CONF_SHIFT + 3;

  for (genvar i = 0; i < N_BINS; i++) begin : g_bin
    logic [ABS_BITS-1:0]  abs_re;
    logic [ABS_BITS-1:0]  abs_im;
    logic                 re_larger;
    logic [ABS_BITS-1:0]  larger;
    logic [ABS_BITS-1:0]  smaller;
    logic [SUM_WIDTH-1:0] scaled;

    // Absolute values and their order
    always_ff @(posedge clk) begin
      if (load_abs) begin
        abs_re    <= ABS_BITS'(f_re[i] < 0 ? -f_re[i] : f_re[i]);
        abs_im    <= ABS_BITS'(f_im[i] < 0 ? -f_im[i] : f_im[i]);
        re_larger <= (f_re[i] < 0 ? -f_re[i] : f_re[i]) >= (f_im[i] < 0 ? -f_im[i] : f_im[i]);
      end
    end

    // 8 M = 8 max + 2 min + min exactly, and c = M / 2^16 limited to 255
    assign larger  = re_larger ? abs_re : abs_im;
    assign smaller = re_larger ? abs_im : abs_re;
    assign scaled  = SUM_WIDTH'({larger, 3'b000}) + SUM_WIDTH'({smaller, 1'b0}) + SUM_WIDTH'(smaller);

    always_ff @(posedge clk) begin
      if (load_level) begin
        level[i] <= scaled >= SUM_WIDTH'(256) << SHIFT ? 8'd255 : scaled[SHIFT +: CONF_BITS];
      end
    end
  end

endmodule
