// ===========================================================================
// dmr_feed.sv : row rotation and transport for one tile column
// ===========================================================================

module dmr_feed
  import dmr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,

  input  logic                                    s0_valid,
  input  logic [7:0]                              s0_column,
  input  logic [WIN_ROWS-1:0]                     s0_row_bank,
  input  logic [WIN_ROWS-2:0]                     s0_above,
  input  logic                                    s0_row_odd,
  input  logic                                    s0_row0,
  input  logic                                    s0_brow_last,
  input  logic                                    s0_first,
  input  logic                                    s0_stripe_last,
  input  logic [1:0][PIX_BITS-1:0]                s0_pixels,

  input  logic [WIN_ROWS-1:0][1:0][PIX_BITS-1:0]  bank_pixels,

  input  logic [1:0]                              sconf_load,
  input  logic [31:0]                             sconf_value,

  output logic [1:0]                              col_valid,
  output logic [1:0][WIN_ROWS*PIX_BITS-1:0]       col_data,
  output logic [1:0][7:0]                         col_x,
  output logic [1:0]                              col_row0,
  output logic [1:0]                              col_brow_last,
  output logic [1:0]                              col_stripe_last,
  output logic [1:0][31:0]                        sconf_data
);

  logic                                           s1_valid;
  logic [7:0]                                     s1_column;
  logic [WIN_ROWS-1:0]                            s1_row_bank;
  logic [WIN_ROWS-2:0]                            s1_above;
  logic                                           s1_row_odd;
  logic                                           s1_row0;
  logic                                           s1_brow_last;
  logic                                           s1_first;
  logic                                           s1_stripe_last;
  logic [1:0][PIX_BITS-1:0]                       s1_pixels;

  logic                                           s2_valid;
  logic [7:0]                                     s2_column;
  logic                                           s2_row0;
  logic                                           s2_brow_last;
  logic                                           s2_stripe_last;
  logic [1:0][PIX_BITS-1:0]                       s2_pixels;
  logic [1:0][WIN_ROWS-2:0][WIN_ROWS-1:0]         s2_select;
  logic [1:0]                                     s2_incoming;

  logic                                           s3_valid;
  logic [7:0]                                     s3_column;
  logic                                           s3_row0;
  logic                                           s3_brow_last;
  logic                                           s3_stripe_last;
  logic [1:0][WIN_ROWS-1:0][PIX_BITS-1:0]         s3_window;

  logic [WIN_ROWS-2:0][WIN_ROWS-1:0]              select_next;
  logic [1:0][WIN_ROWS-1:0][PIX_BITS-1:0]         window_next;

  // Stage 1, beside the bank address registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_column      <= s0_column;
      s1_row_bank    <= s0_row_bank;
      s1_above       <= s0_above;
      s1_row_odd     <= s0_row_odd;
      s1_row0        <= s0_row0;
      s1_brow_last   <= s0_brow_last;
      s1_first       <= s0_first;
      s1_stripe_last <= s0_stripe_last;
      s1_pixels      <= s0_pixels;
    end
  end

  // Slot sources for row r: slot y holds row q = r-7+y, or row (q mod 2) when q < 0
  //
  // Bank q mod 8 is the row's bank turned by y+1. Above the stripe, odd
  // slots hold row r mod 2, which in rows 0 and 1 (slot 5 above) is still
  // arriving, and even slots hold the other row of the pair.
  always_comb begin
    for (int y = 0; y < WIN_ROWS - 1; y++) begin
      for (int bank = 0; bank < WIN_ROWS; bank++) begin
        select_next[y][bank] = !s1_above[y] && s1_row_bank[(bank - y - 1) & (WIN_ROWS - 1)];
      end
      if (y % 2 == 1) begin
        select_next[y][0] = select_next[y][0] || (s1_above[y] && !s1_above[WIN_ROWS-3] && !s1_row_odd);
        select_next[y][1] = select_next[y][1] || (s1_above[y] && !s1_above[WIN_ROWS-3] && s1_row_odd);
      end else begin
        select_next[y][0] = select_next[y][0] || (s1_above[y] && s1_row_odd);
        select_next[y][1] = select_next[y][1] || (s1_above[y] && !s1_row_odd);
      end
    end
  end

  // Stage 2, while the banks read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_column      <= s1_column;
      s2_row0        <= s1_row0;
      s2_brow_last   <= s1_brow_last;
      s2_stripe_last <= s1_stripe_last;
      s2_pixels      <= s1_pixels;
    end
  end

  // One copy of the selects beside each tile's multiplexers
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      for (int tile = 0; tile < 2; tile++) begin
        s2_select[tile]   <= select_next;
        s2_incoming[tile] <= s1_above[WIN_ROWS-3];
      end
    end
  end

  // Rotation into window order
  always_comb begin
    for (int tile = 0; tile < 2; tile++) begin
      for (int y = 0; y < WIN_ROWS - 1; y++) begin
        window_next[tile][y] = y % 2 == 1 && s2_incoming[tile] ? s2_pixels[tile] : '0;
        for (int bank = 0; bank < WIN_ROWS; bank++) begin
          window_next[tile][y] = window_next[tile][y] | (s2_select[tile][y][bank] ? bank_pixels[bank][tile] : '0);
        end
      end
      window_next[tile][WIN_ROWS-1] = s2_pixels[tile];
    end
  end

  // Stage 3, read capture
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_column      <= s2_column;
      s3_row0        <= s2_row0;
      s3_brow_last   <= s2_brow_last;
      s3_stripe_last <= s2_stripe_last;
      s3_window      <= window_next;
    end
  end

  // Transport to both tiles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      col_valid <= '0;
    end else begin
      col_valid <= {2{s3_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      for (int tile = 0; tile < 2; tile++) begin
        col_data[tile]        <= s3_window[tile];
        col_x[tile]           <= s3_column;
        col_row0[tile]        <= s3_row0;
        col_brow_last[tile]   <= s3_brow_last;
        col_stripe_last[tile] <= s3_stripe_last;
      end
    end
  end

  // Smoothed confidence, cleared at the start of each stripe
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (s1_valid && s1_first) begin
        sconf_data[tile] <= '0;
      end else if (sconf_load[tile]) begin
        sconf_data[tile] <= sconf_value;
      end
    end
  end

endmodule
