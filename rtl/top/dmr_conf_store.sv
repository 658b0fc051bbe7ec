// ===========================================================================
// dmr_conf_store.sv : block confidence store and 3x3 smoothing
// ===========================================================================

module dmr_conf_store
  import dmr_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic                    s0_valid,
  input  logic                    s0_first,
  input  logic [7:0]              s0_column,
  input  logic [15:0]             s0_row,
  input  logic                    block_enable,

  input  logic [LANES-1:0]        blk_valid,
  input  logic [2:0]              blk_index,
  input  logic [LANES-1:0][31:0]  blk_conf,

  output logic [LANES-1:0]        sconf_load,
  output logic [31:0]             sconf_value
);

  localparam int BLOCKS        = COLUMNS / BLOCK_SIZE;
  localparam int ENTRIES       = LANES * BLOCKS;
  localparam int SMOOTHED_ROW  = 3 * BLOCK_SIZE;

  typedef enum logic [1:0] {
    READ_SCONF,
    READ_UPPER,
    READ_MIDDLE,
    READ_HORIZONTAL
  } read_kind_t;

  // Floor of (a + 2b + c) / 4 for each of the four orientations
  function automatic logic [31:0] smooth(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    for (int o = 0; o < 4; o++) begin
      smooth[8*o +: 8] = 8'((10'(a[8*o +: 8]) + {1'b0, b[8*o +: 8], 1'b0} + 10'(c[8*o +: 8])) >> 2);
    end
  endfunction

  logic                    present_start;
  logic                    target_wraps;
  logic                    present_busy;
  logic [2:0]              present_lane;
  logic [2:0]              present_block;
  logic                    present_slot;

  logic [LANES-1:0][31:0]  captured_conf;
  logic                    captured_valid;
  logic [2:0]              captured_index;

  logic                    arrival_odd;
  logic [1:0]              arrival_count;
  logic                    lower_clock;
  logic [LANES-1:0][31:0]  lower_conf;
  logic                    vertical_busy;
  logic [2:0]              vertical_lane;
  logic                    vertical_middle;
  logic [2:0]              vertical_block;
  logic                    vertical_slot;
  logic                    vertical_first;
  logic                    vertical_second;

  logic                    horizontal_busy;
  logic [6:0]              horizontal_count;
  logic                    horizontal_slot;

  logic                    read_request;
  read_kind_t              request_kind;
  logic [6:0]              request_address;
  logic [6:0]              request_target;

  logic                    read_enable;
  read_kind_t              read_kind;
  logic [6:0]              read_address;
  logic [6:0]              read_target;
  logic                    read_first;

  logic                    return_valid;
  read_kind_t              return_kind;
  logic [2:0]              return_lane;
  logic [6:0]              return_target;
  logic                    return_first;
  logic [31:0]             return_lower;
  logic [63:0]             read_data;

  logic                    result_valid;
  read_kind_t              result_kind;
  logic [6:0]              result_target;
  logic                    result_first;
  logic [31:0]             result_lower;
  logic [63:0]             result_data;

  logic [31:0]             upper_conf;
  logic [31:0]             upper_used;
  logic [31:0]             left_conf;
  logic [31:0]             centre_conf;

  logic                    write_request;
  logic                    tap_valid;
  logic [31:0]             tap_before;
  logic [31:0]             tap_centre;
  logic [31:0]             tap_after;
  logic [6:0]              tap_target;
  logic                    tap_high;
  logic                    tap_low;

  logic                    write_enable;
  logic [6:0]              write_address;
  logic [63:0]             write_data;
  logic                    write_high;
  logic                    write_low;

  // ---------------------------------------------------------------------------
  // Presentation reads
  // ---------------------------------------------------------------------------

  // Started mid-block for the next block, which for block 7 is block 0 of the next row
  assign target_wraps  = s0_column[7:5] == 3'(BLOCKS - 1);
  assign present_start = s0_valid
                      && s0_column[4:0] == 5'(BLOCK_SIZE / 2)
                      && block_enable
                      && s0_row >= 16'(target_wraps ? SMOOTHED_ROW - 1 : SMOOTHED_ROW);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      present_busy <= 1'b0;
    end else if (present_start) begin
      present_busy <= 1'b1;
    end else if (present_busy && present_lane == 3'(LANES - 1)) begin
      present_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (present_start) begin
      present_lane  <= '0;
      present_block <= s0_column[7:5] + 3'd1;
      present_slot  <= s0_row[5] ^ (target_wraps && s0_row[4:0] == 5'(BLOCK_SIZE - 1));
    end else if (present_busy) begin
      present_lane <= present_lane + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Block arrival and vertical pass
  // ---------------------------------------------------------------------------

  // Capture at each tile's pins, then one more register beside the macro,
  // because the tiles' block results come from across the die
  for (genvar lane = 0; lane < LANES; lane++) begin : g_capture
    logic        capture_clock;
    logic [31:0] conf;

    dmr_clock_gate u_gate (
      .clk         (clk),
      .enable      (blk_valid[lane]),
      .scan_en     (scan_en),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      conf <= blk_conf[lane];
    end

    assign captured_conf[lane] = conf;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= blk_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    captured_index <= blk_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || (s0_valid && s0_first)) begin
      arrival_odd   <= 1'b0;
      arrival_count <= '0;
    end else if (captured_valid && captured_index == 3'(BLOCKS - 1)) begin
      arrival_odd   <= !arrival_odd;
      arrival_count <= arrival_count == 2'd2 ? 2'd2 : arrival_count + 2'd1;
    end
  end

  dmr_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (captured_valid),
    .scan_en     (scan_en),
    .gated_clock (lower_clock)
  );

  always_ff @(posedge lower_clock) begin
    lower_conf      <= captured_conf;
    vertical_block  <= captured_index;
    vertical_slot   <= arrival_odd;
    vertical_first  <= arrival_count == 2'd0;
    vertical_second <= arrival_count == 2'd1;
  end

  // Per lane, R_{J-2} from this slot and R_{J-1} from the other
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vertical_busy <= 1'b0;
    end else if (captured_valid) begin
      vertical_busy <= 1'b1;
    end else if (!present_busy && vertical_middle && vertical_lane == 3'(LANES - 1)) begin
      vertical_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (captured_valid) begin
      vertical_lane   <= '0;
      vertical_middle <= 1'b0;
    end else if (!present_busy && vertical_busy) begin
      vertical_lane   <= vertical_lane + 3'(vertical_middle);
      vertical_middle <= !vertical_middle;
    end
  end

  // ---------------------------------------------------------------------------
  // Horizontal pass, in place in increasing block column
  // ---------------------------------------------------------------------------

  // Read 64 re-reads block column 63, which gives V[64] = V[63] and keeps one write per read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      horizontal_busy <= 1'b0;
    end else if (!present_busy && vertical_busy && vertical_middle && vertical_lane == 3'(LANES - 1)
                 && vertical_block == 3'(BLOCKS - 1) && !vertical_first) begin
      horizontal_busy <= 1'b1;
    end else if (!present_busy && !vertical_busy && horizontal_count == 7'(ENTRIES)) begin
      horizontal_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!horizontal_busy) begin
      horizontal_count <= '0;
      horizontal_slot  <= vertical_slot;
    end else if (!present_busy && !vertical_busy) begin
      horizontal_count <= horizontal_count + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read port, presentation first
  // ---------------------------------------------------------------------------

  always_comb begin
    read_request    = 1'b1;
    request_kind    = READ_SCONF;
    request_address = {present_slot, present_lane, present_block};
    request_target  = {horizontal_slot, horizontal_count[5:0] - 6'd1};
    if (present_busy) begin
      read_request = 1'b1;
    end else if (vertical_busy) begin
      request_kind    = vertical_middle ? READ_MIDDLE : READ_UPPER;
      request_address = {vertical_slot ^ vertical_middle, vertical_lane, vertical_block};
      request_target  = {vertical_slot, vertical_lane, vertical_block};
    end else if (horizontal_busy) begin
      request_kind    = READ_HORIZONTAL;
      request_address = {horizontal_slot, horizontal_count == 7'(ENTRIES) ? 6'(ENTRIES - 1) : horizontal_count[5:0]};
    end else begin
      read_request = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable  <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_enable  <= read_request;
      return_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_kind    <= request_kind;
      read_address <= request_address;
      read_target  <= request_target;
      read_first   <= horizontal_count == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      return_kind   <= read_kind;
      return_lane   <= read_address[5:3];
      return_target <= read_target;
      return_first  <= read_first;
      return_lower  <= lower_conf[read_address[5:3]];
    end
  end

  dmr_regfile_128x64 u_memory (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({{32{write_high}}, {32{write_low}}})
  );

  // ---------------------------------------------------------------------------
  // Returned data, registered at the macro before any use
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      sconf_load   <= '0;
    end else begin
      result_valid <= return_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        sconf_load[lane] <= return_valid && return_kind == READ_SCONF && return_lane == 3'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      result_kind   <= return_kind;
      result_target <= return_target;
      result_first  <= return_first;
      result_lower  <= return_lower;
      result_data   <= read_data;
    end
  end

  assign sconf_value = result_data[63:32];

  always_ff @(posedge clk) begin
    if (result_valid && result_kind == READ_UPPER) begin
      upper_conf <= result_data[31:0];
    end
  end

  // The second block row has no R_{J-2} and takes R_{J-1} in its place
  assign upper_used = vertical_second ? result_data[31:0] : upper_conf;

  always_ff @(posedge clk) begin
    if (result_valid && result_kind == READ_HORIZONTAL) begin
      left_conf   <= result_first ? result_data[63:32] : centre_conf;
      centre_conf <= result_data[63:32];
    end
  end

  // One write for each middle read and each horizontal read after the first
  assign write_request = result_valid
                      && (result_kind == READ_MIDDLE || (result_kind == READ_HORIZONTAL && !result_first));

  // Taps of the smoothing, vertical or horizontal
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= write_request;
    end
  end

  // The first block row writes R_0 alone
  always_ff @(posedge clk) begin
    if (write_request) begin
      tap_before <= result_kind == READ_MIDDLE ? upper_used : left_conf;
      tap_centre <= result_kind == READ_MIDDLE ? result_data[31:0] : centre_conf;
      tap_after  <= result_kind == READ_MIDDLE ? result_lower : result_data[63:32];
      tap_target <= result_target;
      tap_high   <= result_kind == READ_HORIZONTAL || !vertical_first;
      tap_low    <= result_kind == READ_MIDDLE;
    end
  end

  // Bits 31 to 0 carry R_J from the lower tap, and the mask drops them in the horizontal pass
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      write_address <= tap_target;
      write_data    <= {smooth(tap_before, tap_centre, tap_after), tap_after};
      write_high    <= tap_high;
      write_low     <= tap_low;
    end
  end

endmodule
