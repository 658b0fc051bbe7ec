// ===========================================================================
// dmr_stream_in.sv : input register, stripe position and credit count
// ===========================================================================

module dmr_stream_in
  import dmr_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       reset_early_n,

  input  logic [127:0]               s_axis_tdata,
  input  logic                       s_axis_tvalid,
  output logic                       s_axis_tready,
  input  logic                       s_axis_tlast,
  input  logic [1:0]                 s_axis_tuser,

  input  logic                       out_accepted,
  input  logic                       status_clear,

  output logic                       s0_valid,
  output logic [LANES*PIX_BITS-1:0]  s0_pixels,
  output logic [7:0]                 s0_column,
  output logic [15:0]                s0_row,
  output logic [WIN_ROWS-1:0]        s0_write_bank,
  output logic [WIN_ROWS-2:0]        s0_above,
  output logic                       s0_row0,
  output logic                       s0_brow_last,
  output logic                       s0_first,
  output logic                       s0_stripe_last,

  output logic                       drained,
  output logic                       frame_error
);

  localparam int COUNT_BITS = $clog2(CREDIT_LIMIT + 1);

  logic                   stripe_open;
  logic                   seek_start;
  logic [7:0]             column;
  logic [7:0]             address;
  logic [15:0]            row;
  logic [COUNT_BITS-1:0]  outstanding;
  logic                   frame_error_event;
  logic                   status_clear_seen;
  logic                   status_clear_now;

  logic                   in_handshake;
  logic                   in_discard;
  logic                   in_accept;
  logic                   first_beat;
  logic                   column_last;
  logic                   stripe_last;
  logic                   framing_error;
  logic [7:0]             beat_column;
  logic [7:0]             beat_address;
  logic [15:0]            beat_row;
  logic [WIN_ROWS-1:0]    row_bank;
  logic [WIN_ROWS-2:0]    row_above;

  logic [COUNT_BITS-1:0]  outstanding_kept;
  logic [COUNT_BITS-1:0]  outstanding_taken;
  logic                   ready_kept;
  logic                   ready_taken;

  // Beats ahead of the first tuser[0] after reset are discarded, since the
  // source may go on with a stripe that the reset cut off
  assign in_handshake = s_axis_tvalid && s_axis_tready;
  assign in_discard   = seek_start && !s_axis_tuser[0];
  assign in_accept    = in_handshake && !in_discard;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seek_start <= 1'b1;
    end else if (in_accept) begin
      seek_start <= 1'b0;
    end
  end

  // Position of the accepted beat, from the count alone
  assign first_beat  = !stripe_open;
  assign column_last = stripe_open && column == 8'(COLUMNS - 1);
  assign stripe_last = s_axis_tuser[1] && column_last;
  assign beat_column = first_beat ? 8'd0 : column;
  assign beat_row    = first_beat ? 16'd0 : row;

  always_comb begin
    row_bank = '0;
    row_bank[row[2:0]] = 1'b1;
  end

  // Window slot y lies above the stripe while the row is at most 6 - y
  always_comb begin
    for (int y = 0; y < WIN_ROWS - 1; y++) begin
      row_above[y] = row <= 16'(WIN_ROWS - 2 - y);
    end
  end

  // Framing checks
  assign framing_error = (s_axis_tuser[0] == stripe_open)
                      || (s_axis_tlast != column_last)
                      || (s_axis_tuser[1] && !column_last);

  // Stripe position
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stripe_open <= 1'b0;
    end else if (in_accept) begin
      stripe_open <= !stripe_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept) begin
      column <= beat_column + 8'd1;
      row    <= beat_row + 16'(column_last);
    end
  end

  // The bank addresses and column positions count on their own copy, so
  // that the column used by the framing check stays beside the ports
  assign beat_address = first_beat ? 8'd0 : address;

  always_ff @(posedge clk) begin
    if (in_accept) begin
      address <= beat_address + 8'd1;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (in_accept) begin
      for (int lane = 0; lane < LANES; lane++) begin
        s0_pixels[lane*PIX_BITS +: PIX_BITS] <= s_axis_tdata[lane*16 +: PIX_BITS];
      end
      s0_column      <= beat_address;
      s0_row         <= beat_row;
      s0_write_bank  <= first_beat ? WIN_ROWS'(1) : row_bank;
      s0_above       <= first_beat ? '1 : row_above;
      s0_row0        <= first_beat || row == 16'd0;
      s0_brow_last   <= !first_beat && row[4:0] == 5'(BLOCK_SIZE - 1);
      s0_first       <= first_beat;
      s0_stripe_last <= stripe_last;
    end
  end

  // Outstanding beats and drain
  //
  // Output beats count one clock after the edge that accepts them. The count
  // and the ready are formed for both outcomes of the input handshake, which
  // then only selects. A taken beat leaves at least one outstanding, so it
  // drains exactly when it ends the stripe.
  assign outstanding_kept  = outstanding - COUNT_BITS'(out_accepted);
  assign outstanding_taken = outstanding_kept + COUNT_BITS'(1);
  assign ready_kept        = reset_early_n && (stripe_open || outstanding_kept == '0)
                          && outstanding_kept < COUNT_BITS'(CREDIT_LIMIT);
  assign ready_taken       = reset_early_n && !stripe_last
                          && outstanding_taken < COUNT_BITS'(CREDIT_LIMIT);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding   <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      outstanding   <= in_accept ? outstanding_taken : outstanding_kept;
      s_axis_tready <= in_accept ? ready_taken : ready_kept;
    end
  end

  assign drained = !stripe_open && outstanding == '0;

  // Frame error, set at the edge that accepts the beat
  //
  // A clear written at register edge T is applied once, at the core edge after
  // T, unless a beat accepted at T set the bit. Register reads sample only at
  // register edges, so this reads the same as a clear at T.
  assign status_clear_now = status_clear && !status_clear_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_clear_seen <= 1'b0;
      frame_error_event <= 1'b0;
      frame_error       <= 1'b0;
    end else begin
      status_clear_seen <= status_clear;
      frame_error_event <= in_accept && framing_error;
      if (in_accept && framing_error) begin
        frame_error <= 1'b1;
      end else if (status_clear_now && !frame_error_event) begin
        frame_error <= 1'b0;
      end
    end
  end

endmodule
