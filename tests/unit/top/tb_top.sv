// ===========================================================================
// tb_top.sv : quick harness for the souris_dmr top level
// ===========================================================================

module tb_top;
  import dmr_pkg::*;

  localparam int MAX_BEATS   = 1 << 17;
  localparam int MAX_BLOCKS  = 1 << 13;
  localparam int MAX_STRIPES = 16;
  localparam int BLOCKS      = COLUMNS / BLOCK_SIZE;

  // ---------------------------------------------------------------------------
  // Clocks, the register clock rising with every other core clock edge
  // ---------------------------------------------------------------------------

  logic clk  = 1'b0;
  logic aclk = 1'b0;
  int   edge_count = 0;

  always #5 clk = ~clk;

  initial begin
    #5;
    forever begin
      aclk = 1'b1;
      #10;
      aclk = 1'b0;
      #10;
    end
  end

  always @(posedge clk) edge_count <= edge_count + 1;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic          rst_n = 1'b0;
  logic [127:0]  s_axis_tdata = '0;
  logic          s_axis_tvalid = 1'b0;
  logic          s_axis_tready;
  logic          s_axis_tlast = 1'b0;
  logic [1:0]    s_axis_tuser = '0;
  logic [127:0]  m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tready = 1'b0;
  logic          m_axis_tlast;
  logic [1:0]    m_axis_tuser;
  logic          aresetn = 1'b0;
  logic [11:0]   awaddr = '0;
  logic          awvalid = 1'b0;
  logic          awready;
  logic [31:0]   wdata = '0;
  logic [3:0]    wstrb = '0;
  logic          wvalid = 1'b0;
  logic          wready;
  logic [1:0]    bresp;
  logic          bvalid;
  logic          bready = 1'b1;
  logic [11:0]   araddr = '0;
  logic          arvalid = 1'b0;
  logic          arready;
  logic [31:0]   rdata;
  logic [1:0]    rresp;
  logic          rvalid;
  logic          rready = 1'b1;
  logic [67:0]   scan_out;

  souris_dmr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_aclk    (aclk),
    .s_axil_aresetn (aresetn),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [95:0]  pixel_memory    [MAX_BEATS];
  logic [95:0]  expected_memory [MAX_BEATS];
  logic [31:0]  sconf_memory    [MAX_BLOCKS];
  int           stripe_count;
  int           stripe_rows  [MAX_STRIPES];
  int           stripe_ctrl  [MAX_STRIPES];
  int           stripe_thresh[MAX_STRIPES];
  int           stripe_gain  [MAX_STRIPES];
  int           beat_base    [MAX_STRIPES + 1];
  int           sconf_base   [MAX_STRIPES + 1];
  int           beat_stripe  [MAX_BEATS];

  // Helper processes of the sequences
  int         error_beat_delay;
  logic [1:0] error_beat_user;
  event       error_beat_watch;
  event       core_reset_watch;
  event       register_reset_watch;

  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at edge %0d: %s", edge_count, message);
    end
  endfunction

  task automatic load_vectors(string folder);
    int file;
    int rows;
    int ctrl;
    int thresh;
    int gain;
    $readmemh({folder, "/pixels.hex"}, pixel_memory);
    $readmemh({folder, "/expected.hex"}, expected_memory);
    $readmemh({folder, "/sconf.hex"}, sconf_memory);
    file = $fopen({folder, "/stripes.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "no vectors in %s", folder);
    end
    stripe_count  = 0;
    beat_base[0]  = 0;
    sconf_base[0] = 0;
    while ($fscanf(file, "%d %d %d %d", rows, ctrl, thresh, gain) == 4) begin
      stripe_rows[stripe_count]   = rows;
      stripe_ctrl[stripe_count]   = ctrl;
      stripe_thresh[stripe_count] = thresh;
      stripe_gain[stripe_count]   = gain;
      beat_base[stripe_count + 1]  = beat_base[stripe_count] + rows * COLUMNS;
      sconf_base[stripe_count + 1] = sconf_base[stripe_count] + (rows + BLOCK_SIZE - 1) / BLOCK_SIZE * LANES * BLOCKS;
      for (int g = beat_base[stripe_count]; g < beat_base[stripe_count + 1]; g++) begin
        beat_stripe[g] = stripe_count;
      end
      stripe_count++;
    end
    $fclose(file);
  endtask

  function automatic int row_of(int g);
    return (g - beat_base[beat_stripe[g]]) / COLUMNS;
  endfunction

  function automatic logic [11:0] lane_of(logic [95:0] word, int lane);
    return word[lane*PIX_BITS +: PIX_BITS];
  endfunction

  // ---------------------------------------------------------------------------
  // Stream driver and sink, driven at the falling edge
  // ---------------------------------------------------------------------------

  int  valid_percent  = 100;
  int  ready_percent  = 100;
  int  stall_percent  = 0;
  bit  stream_running = 1'b0;
  bit  corrupt_framing = 1'b0;
  bit  abort_stream   = 1'b0;

  int  start_delay    = 0;

  task automatic send_stripes(int first, int last);
    repeat (start_delay) @(negedge clk);
    for (int s = first; s <= last; s++) begin
      for (int g = beat_base[s]; g < beat_base[s + 1]; g++) begin
        int column;
        int row;
        column = g % COLUMNS;
        row    = row_of(g);
        if (abort_stream) begin
          s_axis_tvalid = 1'b0;
          return;
        end
        while ($urandom_range(99) >= valid_percent) begin
          s_axis_tvalid = 1'b0;
          @(negedge clk);
        end
        s_axis_tvalid = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          s_axis_tdata[lane*16 +: 16] = {4'($urandom), lane_of(pixel_memory[g], lane)};
        end
        s_axis_tlast    = column == COLUMNS - 1;
        s_axis_tuser[0] = row == 0 && column == 0;
        s_axis_tuser[1] = row == stripe_rows[s] - 1 && column == COLUMNS - 1;
        if (corrupt_framing && row == 0) begin
          s_axis_tlast    = s_axis_tlast || column == 100;
          s_axis_tuser[0] = s_axis_tuser[0] || column == 50;
          s_axis_tuser[1] = s_axis_tuser[1] || column == 150;
        end
        while (!s_axis_tready) begin
          @(negedge clk);
        end
        @(negedge clk);
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  // Stalls of 1 to 40 clocks start with a chance of stall_percent per thousand clocks
  int stall_left = 0;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
      m_axis_tready <= 1'b0;
    end else if (stall_percent > 0 && $urandom_range(999) < stall_percent) begin
      stall_left = $urandom_range(39);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= $urandom_range(99) < ready_percent;
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  int   in_index;
  int   out_index;
  int   tile_index [LANES];
  int   in_edge    [MAX_BEATS];
  bit   exact_latency = 1'b1;
  int   latency_worst;
  int   latency_worst_ready;
  int   last_stall_edge;
  int   last_end_edge;
  int   drain_gap_worst;
  int   drain_gap_best;
  bit   check_throughput = 1'b0;
  bit   check_tiles = 1'b1;

  task automatic start_pass(int first);
    in_index            = beat_base[first];
    out_index           = beat_base[first];
    for (int k = 0; k < LANES; k++) begin
      tile_index[k] = beat_base[first];
    end
    latency_worst       = 0;
    latency_worst_ready = 0;
    drain_gap_worst     = 0;
    drain_gap_best      = 1 << 30;
    last_end_edge       = -1;
  endtask

  // Input side
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready && stream_running) begin
      if (in_index == beat_base[beat_stripe[in_index]] && last_end_edge >= 0) begin
        drain_gap_worst = edge_count - last_end_edge > drain_gap_worst ? edge_count - last_end_edge : drain_gap_worst;
        drain_gap_best  = edge_count - last_end_edge < drain_gap_best ? edge_count - last_end_edge : drain_gap_best;
      end
      if (check_throughput && in_index != beat_base[beat_stripe[in_index]] && in_edge[in_index - 1] != edge_count - 1) begin
        fail($sformatf("beat %0d accepted %0d clocks after the one before, inside a stripe", in_index, edge_count - in_edge[in_index - 1]));
      end
      in_edge[in_index] = edge_count;
      if (s_axis_tuser[1]) begin
        last_end_edge = edge_count;
      end
      in_index++;
    end
  end

  // Output side
  always @(posedge clk) begin
    if (!m_axis_tready) begin
      last_stall_edge = edge_count;
    end
    if (m_axis_tvalid && m_axis_tready && stream_running) begin
      int s;
      int row;
      int column;
      int source;
      int latency;
      logic [127:0] expected_data;
      s      = beat_stripe[out_index];
      row    = row_of(out_index);
      column = out_index % COLUMNS;
      for (int lane = 0; lane < LANES; lane++) begin
        expected_data[lane*16 +: 16] = {4'd0, lane_of(expected_memory[out_index], lane)};
      end
      checks++;
      if (m_axis_tdata !== expected_data) begin
        fail($sformatf("output beat %0d (row %0d column %0d): %h, expected %h", out_index, row, column, m_axis_tdata, expected_data));
      end
      if (m_axis_tlast !== (column == COLUMNS - 1)
          || m_axis_tuser[0] !== (row == 0 && column == 0)
          || m_axis_tuser[1] !== (row == stripe_rows[s] - 1 && column == COLUMNS - 1)) begin
        fail($sformatf("output beat %0d framing %b %b", out_index, m_axis_tlast, m_axis_tuser));
      end

      // Latency from the window's last sample
      source  = out_index - column + (column + 3 > COLUMNS - 1 ? COLUMNS - 1 : column + 3);
      latency = edge_count - in_edge[source];
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      if (in_edge[source] > last_stall_edge + 24 && latency > latency_worst_ready) begin
        latency_worst_ready = latency;
      end
      if (exact_latency && latency != (column <= COLUMNS - 4 ? 20 : 20 + column - (COLUMNS - 4))) begin
        fail($sformatf("pixel column %0d of row %0d: latency %0d", column, row, latency));
      end
      out_index++;
    end
  end

  // Tile ports: window rows, flags, smoothed confidence and settings
  logic [LANES-1:0]         tile_valid;
  logic [LANES-1:0][95:0]   tile_data;
  logic [LANES-1:0][7:0]    tile_x;
  logic [LANES-1:0]         tile_row0;
  logic [LANES-1:0]         tile_brow_last;
  logic [LANES-1:0]         tile_stripe_last;
  logic [LANES-1:0][31:0]   tile_sconf;
  logic [LANES-1:0]         tile_enable;
  logic [LANES-1:0][7:0]    tile_thresh;
  logic [LANES-1:0][7:0]    tile_gain;

  assign tile_valid       = {dut.u_tile_7.col_valid, dut.u_tile_6.col_valid, dut.u_tile_5.col_valid, dut.u_tile_4.col_valid,
                             dut.u_tile_3.col_valid, dut.u_tile_2.col_valid, dut.u_tile_1.col_valid, dut.u_tile_0.col_valid};
  assign tile_data        = {dut.u_tile_7.col_data, dut.u_tile_6.col_data, dut.u_tile_5.col_data, dut.u_tile_4.col_data,
                             dut.u_tile_3.col_data, dut.u_tile_2.col_data, dut.u_tile_1.col_data, dut.u_tile_0.col_data};
  assign tile_x           = {dut.u_tile_7.col_x, dut.u_tile_6.col_x, dut.u_tile_5.col_x, dut.u_tile_4.col_x,
                             dut.u_tile_3.col_x, dut.u_tile_2.col_x, dut.u_tile_1.col_x, dut.u_tile_0.col_x};
  assign tile_row0        = {dut.u_tile_7.col_row0, dut.u_tile_6.col_row0, dut.u_tile_5.col_row0, dut.u_tile_4.col_row0,
                             dut.u_tile_3.col_row0, dut.u_tile_2.col_row0, dut.u_tile_1.col_row0, dut.u_tile_0.col_row0};
  assign tile_brow_last   = {dut.u_tile_7.col_brow_last, dut.u_tile_6.col_brow_last, dut.u_tile_5.col_brow_last, dut.u_tile_4.col_brow_last,
                             dut.u_tile_3.col_brow_last, dut.u_tile_2.col_brow_last, dut.u_tile_1.col_brow_last, dut.u_tile_0.col_brow_last};
  assign tile_stripe_last = {dut.u_tile_7.col_stripe_last, dut.u_tile_6.col_stripe_last, dut.u_tile_5.col_stripe_last, dut.u_tile_4.col_stripe_last,
                             dut.u_tile_3.col_stripe_last, dut.u_tile_2.col_stripe_last, dut.u_tile_1.col_stripe_last, dut.u_tile_0.col_stripe_last};
  assign tile_sconf       = {dut.u_tile_7.sconf_data, dut.u_tile_6.sconf_data, dut.u_tile_5.sconf_data, dut.u_tile_4.sconf_data,
                             dut.u_tile_3.sconf_data, dut.u_tile_2.sconf_data, dut.u_tile_1.sconf_data, dut.u_tile_0.sconf_data};
  assign tile_enable      = {dut.u_tile_7.ctl_enable, dut.u_tile_6.ctl_enable, dut.u_tile_5.ctl_enable, dut.u_tile_4.ctl_enable,
                             dut.u_tile_3.ctl_enable, dut.u_tile_2.ctl_enable, dut.u_tile_1.ctl_enable, dut.u_tile_0.ctl_enable};
  assign tile_thresh      = {dut.u_tile_7.ctl_thresh, dut.u_tile_6.ctl_thresh, dut.u_tile_5.ctl_thresh, dut.u_tile_4.ctl_thresh,
                             dut.u_tile_3.ctl_thresh, dut.u_tile_2.ctl_thresh, dut.u_tile_1.ctl_thresh, dut.u_tile_0.ctl_thresh};
  assign tile_gain        = {dut.u_tile_7.ctl_gain, dut.u_tile_6.ctl_gain, dut.u_tile_5.ctl_gain, dut.u_tile_4.ctl_gain,
                             dut.u_tile_3.ctl_gain, dut.u_tile_2.ctl_gain, dut.u_tile_1.ctl_gain, dut.u_tile_0.ctl_gain};

  int sconf_checked = 0;
  int sconf_nonzero = 0;

  always @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (tile_valid[k] && stream_running && check_tiles) begin
        int g;
        int s;
        int row;
        int column;
        g      = tile_index[k];
        s      = beat_stripe[g];
        row    = row_of(g);
        column = g % COLUMNS;
        if (tile_x[k] != 8'(column) || tile_row0[k] != (row == 0) || tile_brow_last[k] != (row % BLOCK_SIZE == BLOCK_SIZE - 1)
            || tile_stripe_last[k] != (row == stripe_rows[s] - 1 && column == COLUMNS - 1)) begin
          fail($sformatf("tile %0d column %0d of row %0d: x %0d flags %b%b%b", k, column, row, tile_x[k],
                         tile_row0[k], tile_brow_last[k], tile_stripe_last[k]));
        end

        // Slot y holds row r-7+y, or (r-7+y) mod 2 above the stripe; row 0 has no row 1 yet
        for (int y = 0; y < WIN_ROWS; y++) begin
          int q;
          q = row - (WIN_ROWS - 1) + y;
          if (q < 0) begin
            q = ((q % 2) + 2) % 2;
          end
          if (q <= row && tile_data[k][y*PIX_BITS +: PIX_BITS] !== lane_of(pixel_memory[beat_base[s] + q * COLUMNS + column], k)) begin
            fail($sformatf("tile %0d row %0d column %0d slot %0d: %h, expected row %0d", k, row, column, y,
                           tile_data[k][y*PIX_BITS +: PIX_BITS], q));
          end
        end

        // Smoothed confidence, sampled with column 32b+3
        if (column % BLOCK_SIZE == 3) begin
          logic [31:0] expected_sconf;
          expected_sconf = sconf_memory[sconf_base[s] + row / BLOCK_SIZE * LANES * BLOCKS + k * BLOCKS + column / BLOCK_SIZE];
          sconf_checked++;
          if (expected_sconf != 0) begin
            sconf_nonzero++;
          end
          if (tile_sconf[k] !== expected_sconf) begin
            fail($sformatf("tile %0d row %0d block %0d: smoothed %h, expected %h", k, row, column / BLOCK_SIZE, tile_sconf[k], expected_sconf));
          end
        end

        if (tile_enable[k] !== 1'(stripe_ctrl[s]) || tile_thresh[k] !== 8'(stripe_thresh[s]) || tile_gain[k] !== 8'(stripe_gain[s])) begin
          fail($sformatf("tile %0d stripe %0d: settings %b %h %h", k, s, tile_enable[k], tile_thresh[k], tile_gain[k]));
        end
        tile_index[k]++;
      end
    end
  end

  // No control output is unknown once both resets have acted
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset_done && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                                  awready, wready, bvalid, bresp, arready, rvalid, rresp})) begin
      fail("control output unknown after reset");
    end
    if (reset_done && m_axis_tvalid && $isunknown(m_axis_tdata)) begin
      fail("output data unknown while valid");
    end
  end

  // Watchdog: a pass that makes no progress ends the run
  int idle_clocks = 0;

  always @(posedge clk) begin
    if (!stream_running || (s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready)) begin
      idle_clocks <= 0;
    end else begin
      idle_clocks <= idle_clocks + 1;
    end
    if (idle_clocks == 20000) begin
      fail($sformatf("no progress for 20000 clocks, %0d beats in and %0d out", in_index, out_index));
      $display("FAIL: %0d errors", errors);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Flow-control reference
  // ---------------------------------------------------------------------------

  int  outstanding_model = 0;
  int  in_block_model = 0;
  bit  out_accept_before = 1'b0;
  bit  open_model = 1'b0;
  bit  ready_expected = 1'b0;
  bit  check_ready = 1'b0;
  int  outstanding_worst = 0;
  int  queue_worst = 0;
  int  stripes_model = 0;
  int  column_model = 0;
  bit  ports_held = 1'b0;
  int  error_edges[$];

  always @(posedge clk) begin
    int  outstanding_next;
    bit  open_next;
    bit  in_accept;
    bit  out_accept;
    bit  column_last;
    in_accept   = s_axis_tvalid && s_axis_tready;
    out_accept  = m_axis_tvalid && m_axis_tready;
    column_last = open_model && column_model == COLUMNS - 1;
    if (check_ready && s_axis_tready !== ready_expected) begin
      fail($sformatf("s_axis_tready %b, expected %b (outstanding %0d)", s_axis_tready, ready_expected, outstanding_model));
    end
    if (check_ready && dut.u_stream_in.outstanding != outstanding_model) begin
      fail($sformatf("outstanding %0d, expected %0d", dut.u_stream_in.outstanding, outstanding_model));
    end
    if (int'(dut.u_output.count) > queue_worst) begin
      queue_worst = int'(dut.u_output.count);
    end
    if (int'(dut.u_output.count) > QUEUE_DEPTH) begin
      fail("output queue overflow");
    end
    // An output beat counts at the edge after the one that accepts it
    outstanding_next = outstanding_model + int'(in_accept) - int'(out_accept_before);
    open_next        = in_accept ? !(s_axis_tuser[1] && column_last) : open_model;
    if (in_accept) begin
      column_model <= open_model ? (column_model + 1) % COLUMNS : 1;
      if (s_axis_tuser[0] == open_model || s_axis_tlast != column_last || (s_axis_tuser[1] && !column_last)) begin
        error_edges.push_back(edge_count);
      end
    end
    if (!dut.reset_n) begin
      outstanding_next = 0;
      open_next        = 1'b0;
    end
    if (!open_model && in_block_model == 1 && out_accept) begin
      stripes_model <= stripes_model + 1;
    end
    in_block_model    <= dut.reset_n ? in_block_model + int'(in_accept) - int'(out_accept) : 0;
    out_accept_before <= dut.reset_n && out_accept;
    ready_expected    <= dut.reset_early_n && dut.reset_n && (open_next || outstanding_next == 0) && outstanding_next < CREDIT_LIMIT;
    outstanding_model <= outstanding_next;
    open_model        <= open_next;
    if (outstanding_next > outstanding_worst) begin
      outstanding_worst = outstanding_next;
    end
    if (!dut.reset_n) begin
      stripes_model <= 0;
    end

    // Stream ports held from the cycle after assertion edge 2 to release edge 3
    if (ports_held && (s_axis_tready || m_axis_tvalid || m_axis_tlast || m_axis_tuser != 2'b00)) begin
      fail("stream port not held in the clock after a reset edge");
    end
    ports_held <= !dut.reset_early_n || !dut.reset_n;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master and register reference
  // ---------------------------------------------------------------------------

  logic [31:0] register_ctrl   = 32'(CTRL_RESET);
  logic [31:0] register_thresh = 32'(THRESH_RESET);
  logic [31:0] register_gain   = 32'(GAIN_RESET);
  bit          frame_error_model = 1'b0;
  bit          aw_seen = 1'b0;
  bit          w_seen = 1'b0;
  logic [11:0] aw_seen_address;
  logic [31:0] w_seen_data;
  logic [3:0]  w_seen_strobe;
  int          write_edge = -10;
  int          read_edge = -10;
  logic [31:0] read_expected;
  int          axi_reads = 0;

  // Reads of STATUS (0) and STRIPES (1) at edges E+22 to E+26 after a stripe's last input beat
  int          end_reads [2][5];

  function automatic logic [31:0] register_value(logic [11:0] address);
    case (address[11:2])
      10'd0:   return {ID_CODE, 8'(N_BINS)};
      10'd1:   return register_ctrl & 32'h3;
      10'd2:   return register_thresh & 32'hFF;
      10'd3:   return register_gain & 32'hFF;
      10'd4:   return {30'd0, frame_error_model, !(open_model == 0 && outstanding_model == 0)};
      10'd5:   return 32'(stripes_model) & 32'hFFFF;
      default: return '0;
    endcase
  endfunction

  always @(posedge aclk) begin
    bit          aw_now;
    bit          w_now;
    bit          error_seen;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;

    // Response timing
    if (bvalid && (awready || wready)) begin
      fail("awready or wready high while a write response waits");
    end
    if (rvalid && arready) begin
      fail("arready high while read data waits");
    end

    // Frame errors at earlier core edges
    while (error_edges.size() > 0 && error_edges[0] < edge_count) begin
      void'(error_edges.pop_front());
      frame_error_model = 1'b1;
    end
    if (!dut.reset_n) begin
      frame_error_model = 1'b0;
      error_edges.delete();
    end

    // Read samples the registers before this edge
    if (arvalid && arready) begin
      read_expected = register_value(araddr);
      read_edge     = edge_count;
      if (last_end_edge >= 0 && edge_count - last_end_edge >= 22 && edge_count - last_end_edge <= 26) begin
        end_reads[araddr[11:2] == 10'd5][edge_count - last_end_edge - 22]++;
      end
    end
    if (read_edge == edge_count - 2 && !rvalid) begin
      fail("rvalid did not rise in the cycle after AR");
    end
    if (rvalid && rready) begin
      axi_reads++;
      if (rdata !== read_expected || rresp !== 2'b00) begin
        fail($sformatf("read data %h, expected %h", rdata, read_expected));
      end
    end

    // Write at the edge that accepts the later of AW and W
    aw_now = awvalid && awready;
    w_now  = wvalid && wready;
    if (aw_now) begin
      aw_seen         = 1'b1;
      aw_seen_address = awaddr;
    end
    if (w_now) begin
      w_seen        = 1'b1;
      w_seen_data   = wdata;
      w_seen_strobe = wstrb;
    end
    if (write_edge == edge_count - 2 && !bvalid) begin
      fail("bvalid did not rise in the cycle after the write");
    end
    if (aw_seen && w_seen) begin
      aw_seen    = 1'b0;
      w_seen     = 1'b0;
      write_edge = edge_count;
      address    = aw_seen_address;
      data       = w_seen_data;
      strobe     = w_seen_strobe;
      if (strobe[0]) begin
        case (address[11:2])
          10'd1: register_ctrl = data & 32'h3;
          10'd2: register_thresh = data & 32'hFF;
          10'd3: register_gain = data & 32'hFF;
          10'd4: if (data[1] && dut.reset_n) frame_error_model = 1'b0;
          default: ;
        endcase
      end
    end

    // An error accepted at this edge wins over the clear
    error_seen = s_axis_tvalid && s_axis_tready
              && (s_axis_tuser[0] == open_model
                  || s_axis_tlast != (open_model && column_model == COLUMNS - 1)
                  || (s_axis_tuser[1] && !(open_model && column_model == COLUMNS - 1)));
    if (error_seen && dut.reset_n) begin
      frame_error_model = 1'b1;
    end
    if (!aresetn) begin
      register_ctrl   = 32'(CTRL_RESET);
      register_thresh = 32'(THRESH_RESET);
      register_gain   = 32'(GAIN_RESET);
      aw_seen         = 1'b0;
      w_seen          = 1'b0;
    end
  end

  // order 0: AW and W together, 1: AW first, 2: W first; a read of the
  // same address can be offered with them
  task automatic axi_access(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order, int gap,
                            bit read, output logic [31:0] read_data);
    int aw_wait;
    int w_wait;
    bit aw_done;
    bit w_done;
    bit ar_done;
    aw_wait = order == 2 ? gap + 1 : 0;
    w_wait  = order == 1 ? gap + 1 : 0;
    aw_done = 1'b0;
    w_done  = 1'b0;
    ar_done = !read;
    while (!(aw_done && w_done && ar_done)) begin
      #1;
      awaddr  = address;
      awvalid = !aw_done && aw_wait == 0;
      wdata   = data;
      wstrb   = strobe;
      wvalid  = !w_done && w_wait == 0;
      if (read) begin
        araddr  = address;
        arvalid = !ar_done;
      end
      @(posedge aclk);
      aw_done = aw_done || (awvalid && awready);
      w_done  = w_done || (wvalid && wready);
      ar_done = ar_done || (arvalid && arready);
      aw_wait = aw_wait > 0 ? aw_wait - 1 : 0;
      w_wait  = w_wait > 0 ? w_wait - 1 : 0;
    end
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    if (read) begin
      arvalid = 1'b0;
    end
    do @(posedge aclk); while (!(bvalid && bready));
    if (read) begin
      read_data = rdata;
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int order = 0, int gap = 0);
    logic [31:0] unused;
    axi_access(address, data, strobe, order, gap, 1'b0, unused);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    #1;
    araddr  = address;
    arvalid = 1'b1;
    do @(posedge aclk); while (!arready);
    #1;
    arvalid = 1'b0;
    do @(posedge aclk); while (!(rvalid && rready));
    data = rdata;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    @(posedge aclk);
    axi_read(address, data);
    checks++;
    if (data !== expected) begin
      fail($sformatf("register %h: %h, expected %h", address, data, expected));
    end
  endtask

  task automatic write_settings(int s);
    axi_write(12'h004, 32'(stripe_ctrl[s]), 4'hF, s % 3, s % 4);
    axi_write(12'h008, 32'(stripe_thresh[s]), 4'hF, (s + 1) % 3, 1);
    axi_write(12'h00C, 32'(stripe_gain[s]), 4'hF, (s + 2) % 3, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  // Settings of each later stripe, written once its predecessor has started
  int   settings_first;
  int   settings_last;
  bit   settings_done;
  event settings_watch;

  initial begin
    forever begin
      @(settings_watch);
      for (int s = settings_first + 1; s <= settings_last; s++) begin
        wait (in_index > beat_base[s - 1] || abort_stream);
        if (abort_stream) begin
          break;
        end
        @(posedge aclk);
        write_settings(s);
      end
      settings_done = 1'b1;
    end
  end

  task automatic run_pass(int first, int last);
    start_pass(first);
    stream_running = 1'b1;
    @(posedge aclk);
    write_settings(first);
    settings_first = first;
    settings_last  = last;
    settings_done  = 1'b0;
    -> settings_watch;
    send_stripes(first, last);
    wait (settings_done);
    wait (out_index == beat_base[last + 1] || abort_stream);
    repeat (4) @(posedge clk);
    if (in_index != beat_base[last + 1] && !abort_stream) begin
      fail("input count");
    end
    stream_running = 1'b0;
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  int first_ready_edge;

  task automatic check_reset_release(int length);
    int release_edge;
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = '0;
    s_axis_tuser  = 2'b01;
    s_axis_tlast  = 1'b0;
    core_reset(length);
    release_edge = edge_count + 1;
    while (!s_axis_tready) begin
      @(negedge clk);
    end
    checks++;
    if (edge_count + 1 != release_edge + 3) begin
      fail($sformatf("first beat accepted at edge %0d counted from rst_n high, expected 4", edge_count + 2 - release_edge));
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 2'b00;
  endtask

  logic [31:0] value;

  task automatic test_registers();
    // Register file after reset
    expect_register(12'h000, {ID_CODE, 8'(N_BINS)});
    expect_register(12'h004, 32'h3);
    expect_register(12'h008, 32'h10);
    expect_register(12'h00C, 32'h10);
    expect_register(12'h010, 32'h0);
    expect_register(12'h014, 32'h0);
    expect_register(12'h018, 32'h0);
    expect_register(12'hFFC, 32'h0);

    // Write orders, strobes and ignored addresses
    axi_write(12'h008, 32'hFFFF_FF21, 4'hF, 0);
    expect_register(12'h008, 32'h21);
    axi_write(12'h008, 32'h0000_0033, 4'hF, 1, 3);
    expect_register(12'h008, 32'h33);
    axi_write(12'h008, 32'h0000_0044, 4'hF, 2, 2);
    expect_register(12'h008, 32'h44);
    axi_write(12'h008, 32'h0000_0055, 4'hE, 0);
    expect_register(12'h00B, 32'h44);
    axi_write(12'h000, 32'h0000_0000, 4'hF, 0);
    expect_register(12'h000, {ID_CODE, 8'(N_BINS)});
    axi_write(12'h014, 32'h0000_1234, 4'hF, 0);
    expect_register(12'h014, 32'h0);

    // A read and a write completing at the same edge read the old value
    @(posedge aclk);
    axi_access(12'h00C, 32'h77, 4'hF, 0, 0, 1'b1, value);
    checks++;
    if (value !== 32'h10) begin
      fail($sformatf("read at the write edge gave %h", value));
    end
    expect_register(12'h00C, 32'h77);
    $display("registers: %0d errors", errors);
  endtask

  task automatic test_full_rate();
    // Full rate with the output ready
    valid_percent    = 100;
    ready_percent    = 100;
    stall_percent    = 0;
    exact_latency    = 1'b1;
    check_throughput = 1'b1;
    check_ready      = 1'b1;
    m_axis_tready    = 1'b1;
    force m_axis_tready = 1'b1;
    run_pass(0, stripe_count - 1);
    release m_axis_tready;
    $display("full rate: %0d errors, latency worst %0d, drain gap %0d to %0d, outstanding worst %0d, smoothed values %0d (%0d not zero)",
             errors, latency_worst, drain_gap_best, drain_gap_worst, outstanding_worst, sconf_checked, sconf_nonzero);
    if (drain_gap_best != 25 || drain_gap_worst != 25) begin
      fail("drain gap is not 25 clocks");
    end
    expect_register(12'h014, 32'(stripe_count));
  endtask

  task automatic test_stalls();
    // Gaps and output stalls
    valid_percent    = 80;
    ready_percent    = 100;
    stall_percent    = 20;
    exact_latency    = 1'b0;
    check_throughput = 1'b0;
    outstanding_worst = 0;
    run_pass(0, stripe_count - 1);
    $display("gaps and stalls: %0d errors, latency worst %0d, after 24 ready clocks %0d, outstanding worst %0d, queue worst %0d",
             errors, latency_worst, latency_worst_ready, outstanding_worst, queue_worst);
    if (latency_worst_ready > 24) begin
      fail("latency above 24 once the output has been ready");
    end

    valid_percent = 60;
    ready_percent = 50;
    stall_percent = 0;
    run_pass(0, 2);
    $display("half ready: %0d errors, outstanding worst %0d, queue worst %0d", errors, outstanding_worst, queue_worst);
  endtask

  task automatic test_long_stall();
    // A stall longer than the block is deep, with the input at full rate,
    // fills the queue to its last entry. It starts two beats before a row
    // ends, so the input stops at column 255 and no pixel waits for a later
    // column.
    valid_percent     = 100;
    ready_percent     = 100;
    stall_percent     = 0;
    exact_latency     = 1'b0;
    check_throughput  = 1'b0;
    outstanding_worst = 0;
    queue_worst       = 0;
    fork
      run_pass(2, 2);
      begin
        wait (in_index > beat_base[2] + 3000 && in_index % COLUMNS == COLUMNS - 2);
        @(negedge clk);
        force m_axis_tready = 1'b0;
        repeat (60) @(negedge clk);
        release m_axis_tready;
      end
    join
    $display("long stall: %0d errors, latency after 24 ready clocks %0d, outstanding worst %0d, queue worst %0d",
             errors, latency_worst_ready, outstanding_worst, queue_worst);
    if (outstanding_worst != CREDIT_LIMIT || queue_worst != QUEUE_DEPTH) begin
      fail("the stall did not fill the credit count and the queue");
    end
    if (latency_worst_ready > 24) begin
      fail("latency above 24 once the output has been ready");
    end
  endtask

  // STATUS and STRIPES read without pause over back-to-back stripes at full
  // rate, so that reads meet the edges at which BUSY and STRIPES change
  bit poll_registers = 1'b0;
  bit poll_busy      = 1'b0;

  initial begin
    logic [31:0] data;
    bit          read_stripes;
    read_stripes = 1'b0;
    forever begin
      wait (poll_registers);
      poll_busy = 1'b1;
      while (poll_registers) begin
        repeat ($urandom_range(2)) @(posedge aclk);
        axi_read(read_stripes ? 12'h014 : 12'h010, data);
        read_stripes = $urandom_range(1);
      end
      poll_busy = 1'b0;
    end
  end

  task automatic test_register_timing();
    valid_percent    = 100;
    ready_percent    = 100;
    stall_percent    = 0;
    exact_latency    = 1'b1;
    check_throughput = 1'b1;
    force m_axis_tready = 1'b1;
    for (int pass = 0; pass < 16; pass++) begin
      start_delay    = pass % 2;
      poll_registers = 1'b1;
      run_pass(0, 1);
      poll_registers = 1'b0;
      wait (!poll_busy);
    end
    release m_axis_tready;
    start_delay      = 0;
    exact_latency    = 1'b0;
    check_throughput = 1'b0;

    // STRIPES moves at E+23 and BUSY falls at E+24, so a read at the next edge sees each change
    $display("register timing: %0d errors, STATUS reads at E+22 to E+26 %p, STRIPES reads %p",
             errors, end_reads[0], end_reads[1]);
    if (end_reads[0][2] == 0 || end_reads[0][3] == 0 || end_reads[1][1] == 0 || end_reads[1][2] == 0) begin
      fail("no read at the edges at which BUSY and STRIPES change");
    end
  endtask

  // The confidence macro never reads and writes one entry in the same clock
  always @(posedge clk) begin
    if (dut.u_conf_store.read_enable && dut.u_conf_store.write_enable
        && dut.u_conf_store.read_address == dut.u_conf_store.write_address) begin
      fail($sformatf("confidence entry %h read and written in one clock", dut.u_conf_store.read_address));
    end
  end

  task automatic test_frame_error();
    // Frame error set and cleared
    ready_percent = 100;
    corrupt_framing = 1'b1;
    run_pass(0, 0);
    corrupt_framing = 1'b0;
    repeat (4) @(posedge aclk);
    expect_register(12'h010, 32'h2);
    axi_write(12'h010, 32'h2, 4'hF, 0);
    expect_register(12'h010, 32'h0);

    // Error beat one core clock before the clearing write: the write clears it
    error_beat_delay = 1;
    error_beat_user  = 2'b00;
    clearing_write();
    repeat (4) @(posedge aclk);
    expect_register(12'h010, 32'h1);

    // Error beat at the edge of the clearing write: the error wins
    axi_write(12'h010, 32'h2, 4'hF, 0);
    expect_register(12'h010, 32'h1);
    error_beat_delay = 2;
    error_beat_user  = 2'b01;
    clearing_write();
    repeat (4) @(posedge aclk);
    expect_register(12'h010, 32'h3);

    // A write of 0, and a write of 1 with the strobe low, leave it
    axi_write(12'h010, 32'h0, 4'hF, 0);
    axi_write(12'h010, 32'h2, 4'hE, 0);
    expect_register(12'h010, 32'h3);
    $display("frame error: %0d errors", errors);
  endtask

  task automatic test_core_reset();
    // Core reset, minimum length, in the middle of traffic
    check_ready = 1'b0;
    core_reset(2);
    repeat (4) @(negedge clk);
    expect_register(12'h010, 32'h0);
    expect_register(12'h014, 32'h0);
    check_ready = 1'b1;
    valid_percent = 100;
    ready_percent = 100;
    stall_percent = 5;
    -> core_reset_watch;
    run_pass(2, 3);
    wait (!abort_stream);
    stream_running = 1'b0;
    repeat (4) @(negedge clk);
    check_reset_release(2);
    core_reset(3);
    repeat (2) @(negedge clk);
    check_ready = 1'b1;
    run_pass(2, 3);
    $display("core reset: %0d errors", errors);
  endtask

  task automatic test_register_reset();
    // Register reset alone, in the middle of a stripe
    // Stripe 2 holds the reset values, so it must run with them after the reset
    -> register_reset_watch;
    run_pass(1, 2);
    $display("register reset: %0d errors", errors);
  endtask

  // A clearing write to STATUS at register edge T, with one malformed beat
  // accepted at core edge T-1 (delay 1) or T (delay 2)

  initial begin
    forever begin
      @(error_beat_watch);
      repeat (error_beat_delay) @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tuser  = error_beat_user;
      s_axis_tlast  = 1'b0;
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      s_axis_tuser  = 2'b00;
    end
  end

  task automatic clearing_write();
    @(posedge aclk);
    -> error_beat_watch;
    #1;
    awaddr  = 12'h010;
    wdata   = 32'h2;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    @(posedge aclk);
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
  endtask

  // Resets in the middle of traffic, started by the sequences
  initial begin
    forever begin
      @(core_reset_watch);
      wait (in_index > beat_base[3] + 4000);
      check_ready  = 1'b0;
      abort_stream = 1'b1;
      core_reset(2);
      wait (!stream_running);
      abort_stream = 1'b0;
    end
  end

  initial begin
    logic [31:0] data;
    forever begin
      @(register_reset_watch);
      wait (in_index > beat_base[1] + 500);
      @(negedge aclk);
      aresetn = 1'b0;
      @(negedge aclk);
      aresetn = 1'b1;
      axi_read(12'h008, data);
      checks++;
      if (data !== 32'h10) begin
        fail($sformatf("THRESH after the register reset %h", data));
      end
    end
  end

  string folder;


  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/top_unit/vectors";
    end
    load_vectors(folder);
    $display("%0d stripes, %0d beats", stripe_count, beat_base[stripe_count]);

    // Reset both domains
    repeat (4) @(negedge clk);
    reset_done = 1'b1;
    rst_n      = 1'b1;
    aresetn    = 1'b1;
    repeat (6) @(negedge clk);

    test_registers();
    test_full_rate();
    test_stalls();
    test_long_stall();
    test_register_timing();
    test_frame_error();
    test_core_reset();
    test_register_reset();

    $display("%0d checks, %0d register reads", checks, axi_reads);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
