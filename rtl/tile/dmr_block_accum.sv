// ===========================================================================
// dmr_block_accum.sv : confidence sums over the lane's 32x32 blocks
// ===========================================================================

module dmr_block_accum
  import dmr_pkg::*;
  import dmr_tile_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 valid,
  input  logic [7:0]           x,
  input  logic                 row0,
  input  logic                 brow_last,
  input  logic [CONF_BITS-1:0] conf [ORIENTATIONS],
  output logic                 blk_valid,
  output logic [2:0]           blk_index,
  output logic [31:0]          blk_conf
);

  localparam int BLOCKS = COLUMNS / BLOCK_SIZE;

  logic segment_end;
  logic block_end;

  assign segment_end = x[4:0] == 5'd31;
  assign block_end   = segment_end && brow_last;

  // ===========================================================================
  // Rotating accumulators
  // ===========================================================================

  // sum[0] always belongs to the block being scanned. The eight sums rotate at
  // the end of each 32-pixel segment, so a whole row of 256 pixels brings them
  // back to the same place. Row 0 writes 0 into every sum, which also clears
  // the sums of a block row that the previous stripe cut short.
  for (genvar o = 0; o < ORIENTATIONS; o++) begin : g_orientation
    logic [ACC_BITS-1:0] sum [BLOCKS];
    logic [ACC_BITS-1:0] updated;

    assign updated = (row0 ? '0 : sum[0]) + ACC_BITS'(conf[o]);

    always_ff @(posedge clk) begin
      if (valid) begin
        if (segment_end) begin
          for (int b = 0; b < BLOCKS - 1; b++) begin
            sum[b] <= sum[b+1];
          end
          sum[BLOCKS-1] <= block_end ? '0 : updated;
        end else begin
          sum[0] <= updated;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (valid && block_end) begin
        blk_conf[CONF_BITS*o +: CONF_BITS] <= updated[ACC_BITS-1 -: CONF_BITS];
      end
    end
  end

  // ===========================================================================
  // Report
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= valid && block_end;
    end
  end

  always_ff @(posedge clk) begin
    if (valid && block_end) begin
      blk_index <= x[7:5];
    end
  end

endmodule
