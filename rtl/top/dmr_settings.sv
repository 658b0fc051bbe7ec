// ===========================================================================
// dmr_settings.sv : core-domain shadows, stripe count and status
// ===========================================================================

module dmr_settings (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        drained,
  input  logic        stripe_done,

  input  logic        register_enable,
  input  logic        register_block_enable,
  input  logic [7:0]  register_thresh,
  input  logic [7:0]  register_gain,

  output logic        ctl_enable,
  output logic        ctl_block_enable,
  output logic [7:0]  ctl_thresh,
  output logic [7:0]  ctl_gain,

  output logic        busy,
  output logic [15:0] stripes
);

  logic [15:0] stripes_held;
  logic [15:0] stripes_following;

  // Shadows follow the registers while drained and freeze with the first beat of a stripe
  always_ff @(posedge clk) begin
    if (drained) begin
      ctl_enable       <= register_enable;
      ctl_block_enable <= register_block_enable;
      ctl_thresh       <= register_thresh;
      ctl_gain         <= register_gain;
    end
  end

  // Stripe count
  //
  // stripe_done comes one clock after the edge that accepts the last output
  // beat, so the register reads the held count plus that pending stripe. The
  // value read is then the one the count would hold had it moved at that edge.
  // The next count is kept ready, so stripe_done only selects on its way to
  // the register clock.
  assign stripes = stripe_done ? stripes_following : stripes_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stripes_held      <= '0;
      stripes_following <= 16'd1;
    end else if (stripe_done) begin
      stripes_held      <= stripes_following;
      stripes_following <= stripes_following + 16'd1;
    end
  end

  assign busy = !drained;

endmodule
