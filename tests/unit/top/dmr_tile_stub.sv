// ===========================================================================
// dmr_tile_stub.sv : tile stand-in that echoes the raw pixel
// ===========================================================================

// The block result is (Y[11:4] + 61 o) mod 256 of the block's last raw pixel,
// so the harness can predict the smoothing from the image alone.
module dmr_tile
  import dmr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          col_valid,
  input  logic [WIN_ROWS*PIX_BITS-1:0]  col_data,
  input  logic [7:0]                    col_x,
  input  logic                          col_row0,
  input  logic                          col_brow_last,
  input  logic                          col_stripe_last,
  input  logic [31:0]                   sconf_data,
  input  logic                          ctl_enable,
  input  logic [7:0]                    ctl_thresh,
  input  logic [7:0]                    ctl_gain,
  output logic                          pix_valid,
  output logic [PIX_BITS-1:0]           pix_data,
  output logic                          pix_last,
  output logic                          pix_sof,
  output logic                          pix_eos,
  output logic                          blk_valid,
  output logic [2:0]                    blk_index,
  output logic [31:0]                   blk_conf,
  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out
);

  typedef struct packed {
    logic                valid;
    logic [PIX_BITS-1:0] value;
    logic [7:0]          column;
    logic                row0;
    logic                brow_last;
    logic                stripe_last;
  } pixel_t;

  localparam int DEPTH = 17;

  logic                 reset_n;
  logic [PIX_BITS-1:0]  history [4];
  pixel_t               line [1:DEPTH];
  pixel_t               out;

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  function automatic pixel_t make(input logic [PIX_BITS-1:0] value, input int column);
    make.valid       = 1'b1;
    make.value       = value;
    make.column      = 8'(column);
    make.row0        = col_row0;
    make.brow_last   = col_brow_last;
    make.stripe_last = col_stripe_last;
  endfunction

  always_ff @(posedge clk) begin
    logic [PIX_BITS-1:0] current;
    current = col_data[(WIN_ROWS-1)*PIX_BITS +: PIX_BITS];
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i+1];
    end
    line[DEPTH] <= '0;
    if (!reset_n) begin
      for (int i = 1; i <= DEPTH; i++) begin
        line[i] <= '0;
      end
    end else if (col_valid) begin
      history[0] <= current;
      history[1] <= history[0];
      history[2] <= history[1];
      history[3] <= history[2];
      if (col_x >= 3) begin
        line[14] <= make(history[2], int'(col_x) - 3);
      end
      if (col_x == 8'd255) begin
        line[15] <= make(history[1], 253);
        line[16] <= make(history[0], 254);
        line[17] <= make(current, 255);
      end
    end
  end

  assign out       = line[1];
  assign pix_valid = out.valid;
  assign pix_data  = out.value;
  assign pix_last  = out.valid && out.column == 8'd255;
  assign pix_sof   = out.valid && out.column == 8'd0 && out.row0;
  assign pix_eos   = out.valid && out.column == 8'd255 && out.stripe_last;
  assign blk_valid = out.valid && out.brow_last && out.column[4:0] == 5'd31;
  assign blk_index = out.column[7:5];

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      blk_conf[8*o +: 8] = 8'(out.value[11:4] + 8'(61*o));
    end
  end

endmodule
