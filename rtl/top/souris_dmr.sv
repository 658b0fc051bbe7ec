// ===========================================================================
// souris_dmr.sv : Souris-DMR moire detector and corrector top
// ===========================================================================

module souris_dmr
  import dmr_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic [127:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,
  input  logic [1:0]    s_axis_tuser,

  output logic [127:0]  m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,
  output logic [1:0]    m_axis_tuser,

  input  logic          s_axil_aclk,
  input  logic          s_axil_aresetn,
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  input  logic          scan_en,
  input  logic [67:0]   scan_in,
  output logic [67:0]   scan_out
);

  localparam int COLUMNS_OF_TILES = LANES / 2;
  localparam int TOP_CHAINS       = 4;

  // Reset
  logic                                          reset_early_n;
  logic                                          reset_n;

  // Input register
  logic                                          s0_valid;
  logic [LANES*PIX_BITS-1:0]                     s0_pixels;
  logic [7:0]                                    s0_column;
  logic [15:0]                                   s0_row;
  logic [WIN_ROWS-1:0]                           s0_write_bank;
  logic [WIN_ROWS-2:0]                           s0_above;
  logic                                          s0_row0;
  logic                                          s0_brow_last;
  logic                                          s0_first;
  logic                                          s0_stripe_last;
  logic                                          drained;
  logic                                          stripe_done;
  logic                                          frame_error;
  logic                                          status_clear;
  logic                                          out_accepted;

  // Line buffers and feeder
  logic [WIN_ROWS-1:0][LANES*PIX_BITS-1:0]       bank_data;
  logic [COLUMNS_OF_TILES-1:0][1:0][PIX_BITS-1:0]               feed_pixels;
  logic [COLUMNS_OF_TILES-1:0][WIN_ROWS-1:0][1:0][PIX_BITS-1:0] feed_bank_pixels;
  logic [COLUMNS_OF_TILES-1:0][1:0]              feed_col_valid;
  logic [COLUMNS_OF_TILES-1:0][1:0][WIN_ROWS*PIX_BITS-1:0] feed_col_data;
  logic [COLUMNS_OF_TILES-1:0][1:0][7:0]         feed_col_x;
  logic [COLUMNS_OF_TILES-1:0][1:0]              feed_col_row0;
  logic [COLUMNS_OF_TILES-1:0][1:0]              feed_col_brow_last;
  logic [COLUMNS_OF_TILES-1:0][1:0]              feed_col_stripe_last;
  logic [COLUMNS_OF_TILES-1:0][1:0][31:0]        feed_sconf_data;
  logic [COLUMNS_OF_TILES-1:0][1:0]              feed_sconf_load;

  // Confidence store
  logic [LANES-1:0]                              sconf_load;
  logic [31:0]                                   sconf_value;

  // Settings
  logic                                          register_enable;
  logic                                          register_block_enable;
  logic [7:0]                                    register_thresh;
  logic [7:0]                                    register_gain;
  logic                                          ctl_enable;
  logic                                          ctl_block_enable;
  logic [7:0]                                    ctl_thresh;
  logic [7:0]                                    ctl_gain;
  logic                                          busy;
  logic [15:0]                                   stripes;

  // Tiles
  logic [LANES-1:0]                              pix_valid;
  logic [LANES-1:0][PIX_BITS-1:0]                pix_data;
  logic [LANES-1:0]                              pix_last;
  logic [LANES-1:0]                              pix_sof;
  logic [LANES-1:0]                              pix_eos;
  logic [LANES-1:0]                              blk_valid;
  logic [LANES-1:0][2:0]                         blk_index;
  logic [LANES-1:0][31:0]                        blk_conf;

  // ---------------------------------------------------------------------------
  // Reset, stream input and settings
  // ---------------------------------------------------------------------------

  dmr_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_early_n (reset_early_n),
    .reset_n       (reset_n)
  );

  dmr_stream_in u_stream_in (
    .clk               (clk),
    .reset_n           (reset_n),
    .reset_early_n     (reset_early_n),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .out_accepted      (out_accepted),
    .status_clear      (status_clear),
    .s0_valid          (s0_valid),
    .s0_pixels         (s0_pixels),
    .s0_column         (s0_column),
    .s0_row            (s0_row),
    .s0_write_bank     (s0_write_bank),
    .s0_above          (s0_above),
    .s0_row0           (s0_row0),
    .s0_brow_last      (s0_brow_last),
    .s0_first          (s0_first),
    .s0_stripe_last    (s0_stripe_last),
    .drained           (drained),
    .frame_error       (frame_error)
  );

  dmr_settings u_settings (
    .clk                   (clk),
    .reset_n               (reset_n),
    .drained               (drained),
    .stripe_done           (stripe_done),
    .register_enable       (register_enable),
    .register_block_enable (register_block_enable),
    .register_thresh       (register_thresh),
    .register_gain         (register_gain),
    .ctl_enable            (ctl_enable),
    .ctl_block_enable      (ctl_block_enable),
    .ctl_thresh            (ctl_thresh),
    .ctl_gain              (ctl_gain),
    .busy                  (busy),
    .stripes               (stripes)
  );

  dmr_registers u_regfile (
    .s_axil_aclk       (s_axil_aclk),
    .s_axil_aresetn    (s_axil_aresetn),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .busy              (busy),
    .stripes           (stripes),
    .frame_error       (frame_error),
    .status_clear      (status_clear),
    .ctrl_enable       (register_enable),
    .ctrl_block_enable (register_block_enable),
    .thresh            (register_thresh),
    .gain              (register_gain)
  );

  // ---------------------------------------------------------------------------
  // Line-buffer banks, row R in bank R mod 8
  // ---------------------------------------------------------------------------

  dmr_bank u_bank_0 (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .s0_valid  (s0_valid),
    .s0_write  (s0_write_bank[0]),
    .s0_column (s0_column),
    .s0_pixels (s0_pixels),
    .read_data (bank_data[0])
  );

  dmr_bank u_bank_1 (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .s0_valid  (s0_valid),
    .s0_write  (s0_write_bank[1]),
    .s0_column (s0_column),
    .s0_pixels (s0_pixels),
    .read_data (bank_data[1])
  );

  dmr_bank u_bank_2 (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .s0_valid  (s0_valid),
    .s0_write  (s0_write_bank[2]),
    .s0_column (s0_column),
    .s0_pixels (s0_pixels),
    .read_data (bank_data[2])
  );

  dmr_bank u_bank_3 (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .s0_valid  (s0_valid),
    .s0_write  (s0_write_bank[3]),
    .s0_column (s0_column),
    .s0_pixels (s0_pixels),
    .read_data (bank_data[3])
  );

  dmr_bank u_bank_4 (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .s0_valid  (s0_valid),
    .s0_write  (s0_write_bank[4]),
    .s0_column (s0_column),
    .s0_pixels (s0_pixels),
    .read_data (bank_data[4])
  );

  dmr_bank u_bank_5 (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .s0_valid  (s0_valid),
    .s0_write  (s0_write_bank[5]),
    .s0_column (s0_column),
    .s0_pixels (s0_pixels),
    .read_data (bank_data[5])
  );

  dmr_bank u_bank_6 (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .s0_valid  (s0_valid),
    .s0_write  (s0_write_bank[6]),
    .s0_column (s0_column),
    .s0_pixels (s0_pixels),
    .read_data (bank_data[6])
  );

  dmr_bank u_bank_7 (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .s0_valid  (s0_valid),
    .s0_write  (s0_write_bank[7]),
    .s0_column (s0_column),
    .s0_pixels (s0_pixels),
    .read_data (bank_data[7])
  );

  // ---------------------------------------------------------------------------
  // Feeder, one per tile column: tile k above the spine and tile k+4 below
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int column = 0; column < COLUMNS_OF_TILES; column++) begin
      for (int side = 0; side < 2; side++) begin
        feed_pixels[column][side]     = s0_pixels[(column + side*COLUMNS_OF_TILES)*PIX_BITS +: PIX_BITS];
        feed_sconf_load[column][side] = sconf_load[column + side*COLUMNS_OF_TILES];
        for (int bank = 0; bank < WIN_ROWS; bank++) begin
          feed_bank_pixels[column][bank][side] = bank_data[bank][(column + side*COLUMNS_OF_TILES)*PIX_BITS +: PIX_BITS];
        end
      end
    end
  end

  dmr_feed u_feed_0 (
    .clk             (clk),
    .reset_n         (reset_n),
    .s0_valid        (s0_valid),
    .s0_column       (s0_column),
    .s0_row_bank     (s0_write_bank),
    .s0_above        (s0_above),
    .s0_row_odd      (s0_row[0]),
    .s0_row0         (s0_row0),
    .s0_brow_last    (s0_brow_last),
    .s0_first        (s0_first),
    .s0_stripe_last  (s0_stripe_last),
    .s0_pixels       (feed_pixels[0]),
    .bank_pixels     (feed_bank_pixels[0]),
    .sconf_load      (feed_sconf_load[0]),
    .sconf_value     (sconf_value),
    .col_valid       (feed_col_valid[0]),
    .col_data        (feed_col_data[0]),
    .col_x           (feed_col_x[0]),
    .col_row0        (feed_col_row0[0]),
    .col_brow_last   (feed_col_brow_last[0]),
    .col_stripe_last (feed_col_stripe_last[0]),
    .sconf_data      (feed_sconf_data[0])
  );

  dmr_feed u_feed_1 (
    .clk             (clk),
    .reset_n         (reset_n),
    .s0_valid        (s0_valid),
    .s0_column       (s0_column),
    .s0_row_bank     (s0_write_bank),
    .s0_above        (s0_above),
    .s0_row_odd      (s0_row[0]),
    .s0_row0         (s0_row0),
    .s0_brow_last    (s0_brow_last),
    .s0_first        (s0_first),
    .s0_stripe_last  (s0_stripe_last),
    .s0_pixels       (feed_pixels[1]),
    .bank_pixels     (feed_bank_pixels[1]),
    .sconf_load      (feed_sconf_load[1]),
    .sconf_value     (sconf_value),
    .col_valid       (feed_col_valid[1]),
    .col_data        (feed_col_data[1]),
    .col_x           (feed_col_x[1]),
    .col_row0        (feed_col_row0[1]),
    .col_brow_last   (feed_col_brow_last[1]),
    .col_stripe_last (feed_col_stripe_last[1]),
    .sconf_data      (feed_sconf_data[1])
  );

  dmr_feed u_feed_2 (
    .clk             (clk),
    .reset_n         (reset_n),
    .s0_valid        (s0_valid),
    .s0_column       (s0_column),
    .s0_row_bank     (s0_write_bank),
    .s0_above        (s0_above),
    .s0_row_odd      (s0_row[0]),
    .s0_row0         (s0_row0),
    .s0_brow_last    (s0_brow_last),
    .s0_first        (s0_first),
    .s0_stripe_last  (s0_stripe_last),
    .s0_pixels       (feed_pixels[2]),
    .bank_pixels     (feed_bank_pixels[2]),
    .sconf_load      (feed_sconf_load[2]),
    .sconf_value     (sconf_value),
    .col_valid       (feed_col_valid[2]),
    .col_data        (feed_col_data[2]),
    .col_x           (feed_col_x[2]),
    .col_row0        (feed_col_row0[2]),
    .col_brow_last   (feed_col_brow_last[2]),
    .col_stripe_last (feed_col_stripe_last[2]),
    .sconf_data      (feed_sconf_data[2])
  );

  dmr_feed u_feed_3 (
    .clk             (clk),
    .reset_n         (reset_n),
    .s0_valid        (s0_valid),
    .s0_column       (s0_column),
    .s0_row_bank     (s0_write_bank),
    .s0_above        (s0_above),
    .s0_row_odd      (s0_row[0]),
    .s0_row0         (s0_row0),
    .s0_brow_last    (s0_brow_last),
    .s0_first        (s0_first),
    .s0_stripe_last  (s0_stripe_last),
    .s0_pixels       (feed_pixels[3]),
    .bank_pixels     (feed_bank_pixels[3]),
    .sconf_load      (feed_sconf_load[3]),
    .sconf_value     (sconf_value),
    .col_valid       (feed_col_valid[3]),
    .col_data        (feed_col_data[3]),
    .col_x           (feed_col_x[3]),
    .col_row0        (feed_col_row0[3]),
    .col_brow_last   (feed_col_brow_last[3]),
    .col_stripe_last (feed_col_stripe_last[3]),
    .sconf_data      (feed_sconf_data[3])
  );

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------

  dmr_tile u_tile_0 (
    .clk             (clk),
    .rst_n           (reset_n),
    .col_valid       (feed_col_valid[0][0]),
    .col_data        (feed_col_data[0][0]),
    .col_x           (feed_col_x[0][0]),
    .col_row0        (feed_col_row0[0][0]),
    .col_brow_last   (feed_col_brow_last[0][0]),
    .col_stripe_last (feed_col_stripe_last[0][0]),
    .sconf_data      (feed_sconf_data[0][0]),
    .ctl_enable      (ctl_enable),
    .ctl_thresh      (ctl_thresh),
    .ctl_gain        (ctl_gain),
    .pix_valid       (pix_valid[0]),
    .pix_data        (pix_data[0]),
    .pix_last        (pix_last[0]),
    .pix_sof         (pix_sof[0]),
    .pix_eos         (pix_eos[0]),
    .blk_valid       (blk_valid[0]),
    .blk_index       (blk_index[0]),
    .blk_conf        (blk_conf[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:4]),
    .scan_out        (scan_out[11:4])
  );

  dmr_tile u_tile_1 (
    .clk             (clk),
    .rst_n           (reset_n),
    .col_valid       (feed_col_valid[1][0]),
    .col_data        (feed_col_data[1][0]),
    .col_x           (feed_col_x[1][0]),
    .col_row0        (feed_col_row0[1][0]),
    .col_brow_last   (feed_col_brow_last[1][0]),
    .col_stripe_last (feed_col_stripe_last[1][0]),
    .sconf_data      (feed_sconf_data[1][0]),
    .ctl_enable      (ctl_enable),
    .ctl_thresh      (ctl_thresh),
    .ctl_gain        (ctl_gain),
    .pix_valid       (pix_valid[1]),
    .pix_data        (pix_data[1]),
    .pix_last        (pix_last[1]),
    .pix_sof         (pix_sof[1]),
    .pix_eos         (pix_eos[1]),
    .blk_valid       (blk_valid[1]),
    .blk_index       (blk_index[1]),
    .blk_conf        (blk_conf[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:12]),
    .scan_out        (scan_out[19:12])
  );

  dmr_tile u_tile_2 (
    .clk             (clk),
    .rst_n           (reset_n),
    .col_valid       (feed_col_valid[2][0]),
    .col_data        (feed_col_data[2][0]),
    .col_x           (feed_col_x[2][0]),
    .col_row0        (feed_col_row0[2][0]),
    .col_brow_last   (feed_col_brow_last[2][0]),
    .col_stripe_last (feed_col_stripe_last[2][0]),
    .sconf_data      (feed_sconf_data[2][0]),
    .ctl_enable      (ctl_enable),
    .ctl_thresh      (ctl_thresh),
    .ctl_gain        (ctl_gain),
    .pix_valid       (pix_valid[2]),
    .pix_data        (pix_data[2]),
    .pix_last        (pix_last[2]),
    .pix_sof         (pix_sof[2]),
    .pix_eos         (pix_eos[2]),
    .blk_valid       (blk_valid[2]),
    .blk_index       (blk_index[2]),
    .blk_conf        (blk_conf[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:20]),
    .scan_out        (scan_out[27:20])
  );

  dmr_tile u_tile_3 (
    .clk             (clk),
    .rst_n           (reset_n),
    .col_valid       (feed_col_valid[3][0]),
    .col_data        (feed_col_data[3][0]),
    .col_x           (feed_col_x[3][0]),
    .col_row0        (feed_col_row0[3][0]),
    .col_brow_last   (feed_col_brow_last[3][0]),
    .col_stripe_last (feed_col_stripe_last[3][0]),
    .sconf_data      (feed_sconf_data[3][0]),
    .ctl_enable      (ctl_enable),
    .ctl_thresh      (ctl_thresh),
    .ctl_gain        (ctl_gain),
    .pix_valid       (pix_valid[3]),
    .pix_data        (pix_data[3]),
    .pix_last        (pix_last[3]),
    .pix_sof         (pix_sof[3]),
    .pix_eos         (pix_eos[3]),
    .blk_valid       (blk_valid[3]),
    .blk_index       (blk_index[3]),
    .blk_conf        (blk_conf[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:28]),
    .scan_out        (scan_out[35:28])
  );

  dmr_tile u_tile_4 (
    .clk             (clk),
    .rst_n           (reset_n),
    .col_valid       (feed_col_valid[0][1]),
    .col_data        (feed_col_data[0][1]),
    .col_x           (feed_col_x[0][1]),
    .col_row0        (feed_col_row0[0][1]),
    .col_brow_last   (feed_col_brow_last[0][1]),
    .col_stripe_last (feed_col_stripe_last[0][1]),
    .sconf_data      (feed_sconf_data[0][1]),
    .ctl_enable      (ctl_enable),
    .ctl_thresh      (ctl_thresh),
    .ctl_gain        (ctl_gain),
    .pix_valid       (pix_valid[4]),
    .pix_data        (pix_data[4]),
    .pix_last        (pix_last[4]),
    .pix_sof         (pix_sof[4]),
    .pix_eos         (pix_eos[4]),
    .blk_valid       (blk_valid[4]),
    .blk_index       (blk_index[4]),
    .blk_conf        (blk_conf[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[43:36]),
    .scan_out        (scan_out[43:36])
  );

  dmr_tile u_tile_5 (
    .clk             (clk),
    .rst_n           (reset_n),
    .col_valid       (feed_col_valid[1][1]),
    .col_data        (feed_col_data[1][1]),
    .col_x           (feed_col_x[1][1]),
    .col_row0        (feed_col_row0[1][1]),
    .col_brow_last   (feed_col_brow_last[1][1]),
    .col_stripe_last (feed_col_stripe_last[1][1]),
    .sconf_data      (feed_sconf_data[1][1]),
    .ctl_enable      (ctl_enable),
    .ctl_thresh      (ctl_thresh),
    .ctl_gain        (ctl_gain),
    .pix_valid       (pix_valid[5]),
    .pix_data        (pix_data[5]),
    .pix_last        (pix_last[5]),
    .pix_sof         (pix_sof[5]),
    .pix_eos         (pix_eos[5]),
    .blk_valid       (blk_valid[5]),
    .blk_index       (blk_index[5]),
    .blk_conf        (blk_conf[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[51:44]),
    .scan_out        (scan_out[51:44])
  );

  dmr_tile u_tile_6 (
    .clk             (clk),
    .rst_n           (reset_n),
    .col_valid       (feed_col_valid[2][1]),
    .col_data        (feed_col_data[2][1]),
    .col_x           (feed_col_x[2][1]),
    .col_row0        (feed_col_row0[2][1]),
    .col_brow_last   (feed_col_brow_last[2][1]),
    .col_stripe_last (feed_col_stripe_last[2][1]),
    .sconf_data      (feed_sconf_data[2][1]),
    .ctl_enable      (ctl_enable),
    .ctl_thresh      (ctl_thresh),
    .ctl_gain        (ctl_gain),
    .pix_valid       (pix_valid[6]),
    .pix_data        (pix_data[6]),
    .pix_last        (pix_last[6]),
    .pix_sof         (pix_sof[6]),
    .pix_eos         (pix_eos[6]),
    .blk_valid       (blk_valid[6]),
    .blk_index       (blk_index[6]),
    .blk_conf        (blk_conf[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[59:52]),
    .scan_out        (scan_out[59:52])
  );

  dmr_tile u_tile_7 (
    .clk             (clk),
    .rst_n           (reset_n),
    .col_valid       (feed_col_valid[3][1]),
    .col_data        (feed_col_data[3][1]),
    .col_x           (feed_col_x[3][1]),
    .col_row0        (feed_col_row0[3][1]),
    .col_brow_last   (feed_col_brow_last[3][1]),
    .col_stripe_last (feed_col_stripe_last[3][1]),
    .sconf_data      (feed_sconf_data[3][1]),
    .ctl_enable      (ctl_enable),
    .ctl_thresh      (ctl_thresh),
    .ctl_gain        (ctl_gain),
    .pix_valid       (pix_valid[7]),
    .pix_data        (pix_data[7]),
    .pix_last        (pix_last[7]),
    .pix_sof         (pix_sof[7]),
    .pix_eos         (pix_eos[7]),
    .blk_valid       (blk_valid[7]),
    .blk_index       (blk_index[7]),
    .blk_conf        (blk_conf[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[67:60]),
    .scan_out        (scan_out[67:60])
  );

  // Top chains are stitched after the floorplan
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // ---------------------------------------------------------------------------
  // Confidence store and output, framing and block timing from lane 0
  // ---------------------------------------------------------------------------

  dmr_conf_store u_conf_store (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .s0_valid     (s0_valid),
    .s0_first     (s0_first),
    .s0_column    (s0_column),
    .s0_row       (s0_row),
    .block_enable (ctl_block_enable),
    .blk_valid    (blk_valid),
    .blk_index    (blk_index[0]),
    .blk_conf     (blk_conf),
    .sconf_load   (sconf_load),
    .sconf_value  (sconf_value)
  );

  dmr_output u_output (
    .clk           (clk),
    .reset_n       (reset_n),
    .reset_early_n (reset_early_n),
    .scan_en       (scan_en),
    .pix_valid     (pix_valid[0]),
    .pix_data      (pix_data),
    .pix_last      (pix_last[0]),
    .pix_sof       (pix_sof[0]),
    .pix_eos       (pix_eos[0]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .out_accepted  (out_accepted),
    .stripe_done   (stripe_done)
  );

endmodule
