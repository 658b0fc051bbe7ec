// ===========================================================================
// dmr_tile.sv : one pixel lane of the moire detector and corrector
// ===========================================================================

module dmr_tile
  import dmr_pkg::*;
  import dmr_tile_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        col_valid,
  input  logic [WIN_ROWS*PIX_BITS-1:0] col_data,
  input  logic [7:0]                  col_x,
  input  logic                        col_row0,
  input  logic                        col_brow_last,
  input  logic                        col_stripe_last,
  input  logic [31:0]                 sconf_data,
  input  logic                        ctl_enable,
  input  logic [7:0]                  ctl_thresh,
  input  logic [7:0]                  ctl_gain,

  output logic                        pix_valid,
  output logic [PIX_BITS-1:0]         pix_data,
  output logic                        pix_last,
  output logic                        pix_sof,
  output logic                        pix_eos,

  output logic                        blk_valid,
  output logic [2:0]                  blk_index,
  output logic [31:0]                 blk_conf,

  // Scan is inserted after the floorplan
  input  logic                        scan_en,
  input  logic [7:0]                  scan_in,
  output logic [7:0]                  scan_out
);

  localparam int G_FIELD     = N_COMPONENTS * G_BITS;
  localparam int RECORD_BITS = G_FIELD + 3 * PIX_BITS;

  assign scan_out = '0;

  // ===========================================================================
  // Input register (stage 1)
  // ===========================================================================

  logic                         reset_n;
  logic [14:1]                  valid;
  logic [WIN_ROWS*PIX_BITS-1:0] column_data;
  logic [7:0]                   column_x     [1:2];
  row_flags_t                   column_flags [1:2];
  logic [31:0]                  smoothed_sample;
  logic                         enable;
  logic [7:0]                   thresh;
  logic [7:0]                   gain;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (col_valid) begin
      column_data     <= col_data;
      column_x[1]     <= col_x;
      column_flags[1] <= '{row0: col_row0, brow_last: col_brow_last, stripe_last: col_stripe_last};
    end
  end

  // Sampled with column 32b+3, which completes the window of pixel 32b
  always_ff @(posedge clk) begin
    if (col_valid && col_x[4:0] == 5'd3) begin
      smoothed_sample <= sconf_data;
    end
  end

  // Shadow registers of the top, static while a stripe is open
  always_ff @(posedge clk) begin
    enable <= ctl_enable;
    thresh <= ctl_thresh;
    gain   <= ctl_gain;
  end

  // ===========================================================================
  // Valid pipeline
  // ===========================================================================

  // Stage 3 is issued by the row window, one pixel per clock at most
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid[2:1]  <= '0;
      valid[14:4] <= '0;
    end else begin
      valid[1]    <= col_valid;
      valid[2]    <= valid[1];
      valid[14:4] <= valid[13:3];
    end
  end

  // ===========================================================================
  // Column transform (stages 2 and 3)
  // ===========================================================================

  logic signed [G_BITS-1:0]   column_result [N_COMPONENTS];
  logic [3*PIX_BITS-1:0]      filter_rows;
  logic [RECORD_BITS-1:0]     record;

  dmr_col_transform u_col_transform (
    .clk    (clk),
    .load   (valid[1]),
    .column (column_data),
    .result (column_result)
  );

  // Rows 3, 5 and 7 for the filters, alongside the column transform
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      column_x[2]     <= column_x[1];
      column_flags[2] <= column_flags[1];
      filter_rows     <= {column_data[7*PIX_BITS +: PIX_BITS], column_data[5*PIX_BITS +: PIX_BITS], column_data[3*PIX_BITS +: PIX_BITS]};
    end
  end

  for (genvar c = 0; c < N_COMPONENTS; c++) begin : g_record
    assign record[G_BITS*c +: G_BITS] = column_result[c];
  end
  assign record[G_FIELD +: 3*PIX_BITS] = filter_rows;

  // ===========================================================================
  // Row window (stage 3)
  // ===========================================================================

  logic [RECORD_BITS-1:0]   window [WIN_COLS];
  logic [7:0]               pixel_x     [3:13];
  row_flags_t               pixel_flags [3:13];

  // The newest window entry is the column result register
  dmr_row_window #(
    .WIDTH (RECORD_BITS)
  ) u_row_window (
    .clk          (clk),
    .reset_n      (reset_n),
    .column_valid (valid[2]),
    .column_x     (column_x[2]),
    .column_flags (column_flags[2]),
    .column       (record),
    .pixel_valid  (valid[3]),
    .pixel_x      (pixel_x[3]),
    .pixel_flags  (pixel_flags[3]),
    .window       (window)
  );

  for (genvar s = 4; s <= 13; s++) begin : g_pixel
    always_ff @(posedge clk) begin
      if (valid[s-1]) begin
        pixel_x[s]     <= pixel_x[s-1];
        pixel_flags[s] <= pixel_flags[s-1];
      end
    end
  end

  // ===========================================================================
  // Row transform (stages 4 to 6)
  // ===========================================================================

  logic signed [G_BITS-1:0] window_result [WIN_COLS][N_COMPONENTS];
  logic signed [F_BITS-1:0] f_re [N_BINS];
  logic signed [F_BITS-1:0] f_im [N_BINS];

  for (genvar x = 0; x < WIN_COLS; x++) begin : g_window_result
    for (genvar c = 0; c < N_COMPONENTS; c++) begin : g_component
      assign window_result[x][c] = window[x][G_BITS*c +: G_BITS];
    end
  end

  dmr_row_transform u_row_transform (
    .clk          (clk),
    .load_vectors (valid[3]),
    .load_terms   (valid[4]),
    .load_bins    (valid[5]),
    .window       (window_result),
    .f_re         (f_re),
    .f_im         (f_im)
  );

  // ===========================================================================
  // Magnitude (stages 7 and 8) and peak (stage 9)
  // ===========================================================================

  logic [CONF_BITS-1:0] level [N_BINS];
  logic [CONF_BITS-1:0] conf  [ORIENTATIONS];

  dmr_magnitude u_magnitude (
    .clk        (clk),
    .load_abs   (valid[6]),
    .load_level (valid[7]),
    .f_re       (f_re),
    .f_im       (f_im),
    .level      (level)
  );

  dmr_peak u_peak (
    .clk   (clk),
    .load  (valid[8]),
    .row0  (pixel_flags[8].row0),
    .level (level),
    .conf  (conf)
  );

  // ===========================================================================
  // Block accumulation (stage 10)
  // ===========================================================================

  dmr_block_accum u_block_accum (
    .clk       (clk),
    .reset_n   (reset_n),
    .valid     (valid[9]),
    .x         (pixel_x[9]),
    .row0      (pixel_flags[9].row0),
    .brow_last (pixel_flags[9].brow_last),
    .conf      (conf),
    .blk_valid (blk_valid),
    .blk_index (blk_index),
    .blk_conf  (blk_conf)
  );

  // ===========================================================================
  // Corrector (stages 4 to 10)
  // ===========================================================================

  logic [PIX_BITS-1:0]           row3 [3:5];
  logic [PIX_BITS-1:0]           row5 [1:7];
  logic [PIX_BITS-1:0]           row7 [1:7];
  logic signed [FILTER_BITS-1:0] filtered [ORIENTATIONS];
  logic [PIX_BITS-1:0]           raw;

  for (genvar x = 1; x < WIN_COLS; x++) begin : g_filter_rows
    assign row5[x] = window[x][G_FIELD + PIX_BITS +: PIX_BITS];
    assign row7[x] = window[x][G_FIELD + 2*PIX_BITS +: PIX_BITS];
    if (x >= 3 && x <= 5) begin : g_row3
      assign row3[x] = window[x][G_FIELD +: PIX_BITS];
    end
  end

  dmr_corrector u_corrector (
    .clk      (clk),
    .valid    (valid[9:3]),
    .row3     (row3),
    .row5     (row5),
    .row7     (row7),
    .filtered (filtered),
    .raw      (raw)
  );

  // ===========================================================================
  // Effective confidence (stage 10), weight and blend (stages 11 to 13)
  // ===========================================================================

  logic [PIX_BITS-1:0] blended;

  dmr_blend u_blend (
    .clk             (clk),
    .valid           (valid[12:9]),
    .smoothed_load   (valid[8] && pixel_x[8][4:0] == 5'd0),
    .smoothed_sample (smoothed_sample),
    .row0            (pixel_flags[10].row0),
    .conf            (conf),
    .filtered        (filtered),
    .raw             (raw),
    .ctl_enable      (enable),
    .ctl_thresh      (thresh),
    .ctl_gain        (gain),
    .result          (blended)
  );

  // ===========================================================================
  // Output register (stage 14)
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (valid[13]) begin
      pix_data <= blended;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pix_last <= 1'b0;
      pix_sof  <= 1'b0;
      pix_eos  <= 1'b0;
    end else if (valid[13]) begin
      pix_last <= pixel_x[13] == 8'd255;
      pix_sof  <= pixel_flags[13].row0 && pixel_x[13] == 8'd0;
      pix_eos  <= pixel_flags[13].stripe_last && pixel_x[13] == 8'd255;
    end
  end

  assign pix_valid = valid[14];

endmodule
