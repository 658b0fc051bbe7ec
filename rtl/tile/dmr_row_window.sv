// ===========================================================================
// dmr_row_window.sv : eight-column window with row-start and tail extension
// ===========================================================================

module dmr_row_window
  import dmr_pkg::*;
  import dmr_tile_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             column_valid,
  input  logic [7:0]       column_x,
  input  row_flags_t       column_flags,
  input  logic [WIDTH-1:0] column,

  output logic             pixel_valid,
  output logic [7:0]       pixel_x,
  output row_flags_t       pixel_flags,
  output logic [WIDTH-1:0] window [WIN_COLS]
);

  logic [WIDTH-1:0] main [WIN_COLS];
  logic [WIDTH-1:0] tail [WIN_COLS-1];
  row_flags_t       tail_flags;
  logic [1:0]       tail_phase;
  logic             tail_read;

  logic             row_start;
  logic             row_end;
  logic             issue_column;
  logic             issue_tail;

  assign row_start    = column_valid && column_x == 8'd1;
  assign row_end      = column_valid && column_x == 8'd255;
  assign issue_column = column_valid && column_x >= 8'd3;
  assign issue_tail   = tail_phase != 2'd0;

  // ===========================================================================
  // Main register
  // ===========================================================================

  // Column 1 refills the whole register with columns 0 and 1 alternating, so
  // that the next three shifts leave the left extension (1, 0, 1, 0) in place
  // for pixels 0 to 3.
  always_ff @(posedge clk) begin
    if (column_valid) begin
      for (int k = 0; k < WIN_COLS - 1; k++) begin
        if (row_start) begin
          main[k] <= k % 2 == 1 ? column : main[WIN_COLS-1];
        end else begin
          main[k] <= main[k+1];
        end
      end
      main[WIN_COLS-1] <= column;
    end
  end

  // ===========================================================================
  // Tail register
  // ===========================================================================

  // Loaded with columns 249 to 255. It shifts once before pixel 254 and once
  // before pixel 255, taking column 254 + (q mod 2) at its end, so a tail
  // window is always tail[0..6] followed by tail[5].
  always_ff @(posedge clk) begin
    if (row_end) begin
      for (int k = 0; k < WIN_COLS - 2; k++) begin
        tail[k] <= main[k+2];
      end
      tail[WIN_COLS-2] <= column;
      tail_flags       <= column_flags;
    end else if (tail_phase[1]) begin
      for (int k = 0; k < WIN_COLS - 2; k++) begin
        tail[k] <= tail[k+1];
      end
      tail[WIN_COLS-2] <= tail[WIN_COLS-3];
    end
  end

  // ===========================================================================
  // Pixel issue
  // ===========================================================================

  // tail_phase p in 1 to 3 issues pixel 252 + p in the next clock
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pixel_valid <= 1'b0;
      tail_phase  <= 2'd0;
    end else begin
      pixel_valid <= issue_column || issue_tail;
      if (row_end) begin
        tail_phase <= 2'd1;
      end else if (issue_tail) begin
        tail_phase <= tail_phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_tail) begin
      pixel_x     <= 8'd252 + 8'(tail_phase);
      pixel_flags <= tail_flags;
      tail_read   <= 1'b1;
    end else if (issue_column) begin
      pixel_x     <= column_x - 8'd3;
      pixel_flags <= column_flags;
      tail_read   <= 1'b0;
    end
  end

  // ===========================================================================
  // Window read
  // ===========================================================================

  for (genvar x = 0; x < WIN_COLS; x++) begin : g_read
    localparam int TAIL_SLOT = x == WIN_COLS - 1 ? WIN_COLS - 3 : x;

    assign window[x] = tail_read ? tail[TAIL_SLOT] : main[x];
  end

endmodule
