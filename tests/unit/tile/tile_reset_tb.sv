// ===========================================================================
// tile_reset_tb.sv : tile control outputs known after reset
// ===========================================================================

module tile_reset_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        pix_valid;
  logic [11:0] pix_data;
  logic        pix_last;
  logic        pix_sof;
  logic        pix_eos;
  logic        blk_valid;
  logic [2:0]  blk_index;
  logic [31:0] blk_conf;
  logic [7:0]  scan_out;

  dmr_tile u_tile (
    .clk             (clk),
    .rst_n           (rst_n),
    .col_valid       (1'b0),
    .col_data        ('x),
    .col_x           ('x),
    .col_row0        (1'bx),
    .col_brow_last   (1'bx),
    .col_stripe_last (1'bx),
    .sconf_data      ('x),
    .ctl_enable      (1'bx),
    .ctl_thresh      ('x),
    .ctl_gain        ('x),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_last        (pix_last),
    .pix_sof         (pix_sof),
    .pix_eos         (pix_eos),
    .blk_valid       (blk_valid),
    .blk_index       (blk_index),
    .blk_conf        (blk_conf),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  always #5 clk = ~clk;

  int failures = 0;

  // Two clocks of reset from an unknown state, then idle columns with
  // unknown data; the control outputs must be known from the third clock on
  initial begin
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    repeat (40) begin
      @(negedge clk);
      if ($isunknown({pix_valid, pix_last, pix_sof, pix_eos, blk_valid, scan_out})) begin
        $display("unknown control output at %0t", $time);
        failures++;
      end else if (pix_valid || blk_valid) begin
        $display("output valid without input at %0t", $time);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("%0d clocks with a faulty control output", failures);
    end
    $display("%0d passed, %0d failed", failures == 0, failures != 0);
    $finish;
  end

endmodule
