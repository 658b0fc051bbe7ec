// ===========================================================================
// dmr_output.sv : output queue and output stream register
// ===========================================================================

module dmr_output
  import dmr_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       reset_early_n,
  input  logic                       scan_en,

  input  logic                       pix_valid,
  input  logic [LANES*PIX_BITS-1:0]  pix_data,
  input  logic                       pix_last,
  input  logic                       pix_sof,
  input  logic                       pix_eos,

  output logic [127:0]               m_axis_tdata,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic                       m_axis_tlast,
  output logic [1:0]                 m_axis_tuser,

  output logic                       out_accepted,
  output logic                       stripe_done
);

  localparam int BEAT_BITS  = LANES * PIX_BITS + 3;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [BEAT_BITS-1:0]                    incoming;
  logic [BEAT_BITS-1:0]                    entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]                  tail;
  logic [QUEUE_DEPTH-1:0]                  head_held;
  logic [COUNT_BITS-1:0]                   count_held;
  logic                                    out_valid;
  logic                                    previous_valid;
  logic                                    previous_pixel;
  logic                                    previous_last;

  logic                                    previous_pop;
  logic [QUEUE_DEPTH-1:0]                  head;
  logic [COUNT_BITS-1:0]                   count;
  logic                                    queue_empty;
  logic [BEAT_BITS-1:0]                    head_beat;
  logic                                    out_free;
  logic [LANES*PIX_BITS-1:0]               out_pixels;
  logic [2:0]                              out_framing;

  assign incoming = {pix_eos, pix_sof, pix_last, pix_data};

  // Queue entries
  //
  // Every arriving pixel is written at the tail and the tail always advances,
  // so the gate enables come from registers alone. A pixel that goes straight
  // to the output register also leaves the queue at the same edge.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                 entry_clock;
    logic [BEAT_BITS-1:0] beat;

    dmr_clock_gate u_gate (
      .clk         (clk),
      .enable      (pix_valid && tail[i]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      beat <= incoming;
    end

    assign entry[i] = beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= QUEUE_DEPTH'(1);
    end else if (pix_valid) begin
      tail <= {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
    end
  end

  // Head and count follow the output handshake one clock late
  //
  // The registers hold the queue as it was before the previous edge. Whether
  // that edge took a beat out comes from the accept event and the output
  // valid, so m_axis_tready reaches only the output register and out_accepted.
  assign previous_pop = (!previous_valid || out_accepted) && out_valid;
  assign head         = previous_pop ? {head_held[QUEUE_DEPTH-2:0], head_held[QUEUE_DEPTH-1]} : head_held;
  assign count        = count_held + COUNT_BITS'(previous_pixel) - COUNT_BITS'(previous_pop);
  assign queue_empty  = count == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_held      <= QUEUE_DEPTH'(1);
      count_held     <= '0;
      previous_valid <= 1'b0;
      previous_pixel <= 1'b0;
      out_accepted   <= 1'b0;
    end else begin
      head_held      <= head;
      count_held     <= count;
      previous_valid <= out_valid;
      previous_pixel <= pix_valid;
      out_accepted   <= out_valid && m_axis_tready;
    end
  end

  always_comb begin
    head_beat = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_beat = head_beat | (head[i] ? entry[i] : '0);
    end
  end

  // Output register. Valid and framing also clear on the first reset stage, so m_axis_tvalid falls with s_axis_tready
  //
  // out_valid is a copy of m_axis_tvalid for the queue and the handshake, so
  // the port register drives the port alone.
  assign out_free = !out_valid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (!reset_n || !reset_early_n) begin
      m_axis_tvalid <= 1'b0;
      out_valid     <= 1'b0;
      out_framing   <= '0;
    end else if (out_free) begin
      m_axis_tvalid <= !queue_empty || pix_valid;
      out_valid     <= !queue_empty || pix_valid;
      out_framing   <= queue_empty ? incoming[BEAT_BITS-1 -: 3] : head_beat[BEAT_BITS-1 -: 3];
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (!queue_empty || pix_valid)) begin
      out_pixels <= queue_empty ? incoming[LANES*PIX_BITS-1:0] : head_beat[LANES*PIX_BITS-1:0];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      m_axis_tdata[lane*16 +: 16] = {4'd0, out_pixels[lane*PIX_BITS +: PIX_BITS]};
    end
  end

  assign m_axis_tlast = out_framing[0];
  assign m_axis_tuser = out_framing[2:1];

  // Stripe end, one clock after the edge that accepted its last beat
  always_ff @(posedge clk) begin
    previous_last <= m_axis_tuser[1];
  end

  assign stripe_done = out_accepted && previous_last;

endmodule
