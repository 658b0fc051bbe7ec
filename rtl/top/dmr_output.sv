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

  output logic                       out_accept
);

  localparam int BEAT_BITS  = LANES * PIX_BITS + 3;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [BEAT_BITS-1:0]                    incoming;
  logic [BEAT_BITS-1:0]                    entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]                  head;
  logic [QUEUE_DEPTH-1:0]                  tail;
  logic [COUNT_BITS-1:0]                   count;
  logic [BEAT_BITS-1:0]                    head_beat;

  logic                                    queue_empty;
  logic                                    out_free;
  logic                                    push;
  logic                                    pop;
  logic [LANES*PIX_BITS-1:0]               out_pixels;
  logic [2:0]                              out_framing;

  assign incoming    = {pix_eos, pix_sof, pix_last, pix_data};
  assign queue_empty = count == '0;
  assign out_free    = !m_axis_tvalid || m_axis_tready;
  assign out_accept  = m_axis_tvalid && m_axis_tready;

  // A pixel bypasses the queue when the queue is empty and the output register is free
  assign pop  = out_free && !queue_empty;
  assign push = pix_valid && !(out_free && queue_empty);

  // Queue entries, with one-hot pointers so that the head is read through an AND-OR
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                 entry_clock;
    logic [BEAT_BITS-1:0] beat;

    dmr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail[i]),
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
      head  <= QUEUE_DEPTH'(1);
      tail  <= QUEUE_DEPTH'(1);
      count <= '0;
    end else begin
      if (pop) begin
        head <= {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
      end
      if (push) begin
        tail <= {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_comb begin
    head_beat = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_beat = head_beat | (head[i] ? entry[i] : '0);
    end
  end

  // Output register. Valid and framing also clear on the first reset stage, so m_axis_tvalid falls with s_axis_tready
  always_ff @(posedge clk) begin
    if (!reset_n || !reset_early_n) begin
      m_axis_tvalid <= 1'b0;
      out_framing   <= '0;
    end else if (out_free) begin
      m_axis_tvalid <= !queue_empty || pix_valid;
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

endmodule
