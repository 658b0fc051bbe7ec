// ===========================================================================
// souris_dmr_tb.sv : self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module souris_dmr_tb;

  import dmr_bench_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          CREDIT_LIMIT   = 25;
  localparam int          LATENCY_LIMIT  = 24;
  // A stall leaves at most CREDIT_LIMIT beats in the block, and they have all left
  // this many clocks after the output is ready again
  localparam int          PIPELINE_DEPTH = 25;
  localparam int          DRAIN_CLOCKS   = 25;
  localparam int          MAX_ERRORS     = 20;
  localparam int          STALL_TIMEOUT  = 2000;
  localparam int          SAMPLES_GOAL   = 8000;
  localparam int          BLOCK_HEIGHT   = 32;
  // Gaps after the last row of block rows 2 to 5 in the defaults run. With its
  // seed, 4 and 10 clocks put the last read of the confidence store's horizontal
  // pass in the clock before a presentation read, found by a scan of 1 to 40.
  localparam int          GAP_AFTER_BLOCK_ROW[2:5] = '{4, 10, 4, 10};
  localparam logic [31:0] ID_VALUE       = {24'h444D52, 8'(dmr_pkg::N_BINS)};

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_THRESH    = 12'h008;
  localparam logic [11:0] ADDR_GAIN      = 12'h00C;
  localparam logic [11:0] ADDR_STATUS    = 12'h010;
  localparam logic [11:0] ADDR_STRIPES   = 12'h014;

  localparam int          MODE_MODEL     = 0;
  localparam int          MODE_IDENTITY  = 1;
  localparam int          MODE_OPEN      = 2;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // s_axil_aclk rises on every odd-numbered clk edge, in the same time step
  real    period_ns   = 0.714;
  logic   clk         = 1'b0;
  logic   s_axil_aclk = 1'b0;
  longint edge_number = 0;
  bit     axil_edge   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      edge_number++;
      axil_edge = !s_axil_aclk;
      clk = 1'b1;
      s_axil_aclk = !s_axil_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         rst_n          = 1'b0;
  logic         s_axil_aresetn = 1'b0;

  logic [127:0] s_axis_tdata   = '0;
  logic         s_axis_tvalid  = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast   = 1'b0;
  logic [1:0]   s_axis_tuser   = '0;

  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready  = 1'b1;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;

  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b1;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b1;

  // Offered beat, as the source tags it
  int          offer_case     = -1;
  int          offer_stripe   = 0;
  int          offer_rows     = 0;
  int          offer_index    = 0;
  bit          offer_open_ok  = 1'b0;

  logic         scan_en        = 1'b0;
  logic [67:0]  scan_in        = '0;
  logic [67:0]  scan_out;

  // Every input changes at the falling edge of clk, from a static process.
  // The simulator runs task writes as immediate updates at the rising edge,
  // which a design's input logic would see out of order.
  typedef struct {
    logic         rst_n;
    logic         s_axil_aresetn;
    logic [127:0] s_axis_tdata;
    logic         s_axis_tvalid;
    logic         s_axis_tlast;
    logic [1:0]   s_axis_tuser;
    logic         m_axis_tready;
    logic [11:0]  s_axil_awaddr;
    logic         s_axil_awvalid;
    logic [31:0]  s_axil_wdata;
    logic [3:0]   s_axil_wstrb;
    logic         s_axil_wvalid;
    logic         s_axil_bready;
    logic [11:0]  s_axil_araddr;
    logic         s_axil_arvalid;
    logic         s_axil_rready;
    int           offer_case;
    int           offer_stripe;
    int           offer_rows;
    int           offer_index;
    bit           offer_open_ok;
  } inputs_t;

  inputs_t drive = '{rst_n: 1'b0, s_axil_aresetn: 1'b0, s_axis_tdata: '0, s_axis_tvalid: 1'b0, s_axis_tlast: 1'b0,
                     s_axis_tuser: '0, m_axis_tready: 1'b1, s_axil_awaddr: '0, s_axil_awvalid: 1'b0,
                     s_axil_wdata: '0, s_axil_wstrb: '0, s_axil_wvalid: 1'b0, s_axil_bready: 1'b1,
                     s_axil_araddr: '0, s_axil_arvalid: 1'b0, s_axil_rready: 1'b1, offer_case: -1,
                     offer_stripe: 0, offer_rows: 0, offer_index: 0, offer_open_ok: 1'b0};

  always @(negedge clk) begin
    rst_n          <= drive.rst_n;
    s_axil_aresetn <= drive.s_axil_aresetn;
    s_axis_tdata   <= drive.s_axis_tdata;
    s_axis_tvalid  <= drive.s_axis_tvalid;
    s_axis_tlast   <= drive.s_axis_tlast;
    s_axis_tuser   <= drive.s_axis_tuser;
    m_axis_tready  <= drive.m_axis_tready;
    s_axil_awaddr  <= drive.s_axil_awaddr;
    s_axil_awvalid <= drive.s_axil_awvalid;
    s_axil_wdata   <= drive.s_axil_wdata;
    s_axil_wstrb   <= drive.s_axil_wstrb;
    s_axil_wvalid  <= drive.s_axil_wvalid;
    s_axil_bready  <= drive.s_axil_bready;
    s_axil_araddr  <= drive.s_axil_araddr;
    s_axil_arvalid <= drive.s_axil_arvalid;
    s_axil_rready  <= drive.s_axil_rready;
    offer_case     <= drive.offer_case;
    offer_stripe   <= drive.offer_stripe;
    offer_rows     <= drive.offer_rows;
    offer_index    <= drive.offer_index;
    offer_open_ok  <= drive.offer_open_ok;
  end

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
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Reporting
  // ===========================================================================

  string  test_name     = "";
  bit     trace_axil    = $test$plusargs("trace_axil");
  int     errors        = 0;
  longint edge_limit    = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL edge %0d: %s", edge_number, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // Watchdog
  always @(posedge clk)
    if (edge_limit > 0 && edge_number > edge_limit) begin
      fail($sformatf("watchdog: %s still running after %0d clocks", test_name, edge_limit));
      $finish;
    end

  // ===========================================================================
  // Cases
  // ===========================================================================

  string      case_folder = "tests/cases";
  stream_case cases[$];

  function automatic int load_case(string name);
    stream_case loaded;

    foreach (cases[i])
      if (cases[i].name == name)
        return i;
    loaded = new(name);
    if (!loaded.load(case_folder)) begin
      fail(loaded.problem);
      $finish;
    end
    cases.push_back(loaded);
    return cases.size() - 1;
  endfunction

  // ===========================================================================
  // Port model
  // ===========================================================================

  typedef struct {
    int        case_id;
    int        stripe;
    int        rows;
    int        mode;
    settings_t settings;
    longint    first_edge;
    longint    last_edge;
    int        beats;
    int        changed;
  } stripe_run_t;

  typedef struct {
    int           run;
    int           index;
    int           column;
    bit           first;
    bit           last;
    longint       number;
    logic [127:0] data;
  } expected_t;

  // Reset history, newest in bit 0
  logic [2:0]  rst_history    = '1;
  logic        axil_previous  = 1'b1;
  bit          core_checked   = 1'b0;
  bit          axil_checked   = 1'b0;

  // Stream state after the last edge; an output beat leaves the count one edge late
  bit          stripe_open    = 1'b0;
  bit          seek_start     = 1'b1;
  int          column         = 0;
  int          outstanding    = 0;
  bit          out_uncounted  = 1'b0;
  bit          closed_last    = 1'b0;
  bit          frame_error    = 1'b0;
  logic [15:0] stripes_done   = '0;
  longint      last_close     = -100;

  stripe_run_t runs[$];
  expected_t   expected[$];
  longint      accept_edges[$];
  int          beats_accepted  = 0;
  int          beats_sent      = 0;
  int          beats_discarded = 0;
  int          beats_out       = 0;

  // Output handshake history
  longint       ready_since     = 0;
  bit           out_waiting     = 1'b0;
  logic [130:0] out_previous    = '0;
  longint       last_progress   = 0;

  // Register file
  settings_t    registers       = SETTINGS_RESET;
  bit           aw_held         = 1'b0;
  bit           w_held          = 1'b0;
  bit           b_wait          = 1'b0;
  bit           r_wait          = 1'b0;
  logic [11:0]  aw_address      = '0;
  logic [31:0]  w_data          = '0;
  logic [3:0]   w_strobe        = '0;
  logic [31:0]  r_expected      = '0;
  longint       settings_write  = -100;
  longint       axil_release    = -100;
  longint       axil_reset_edge = -100;
  longint       core_release    = -100;

  // Latency and throughput
  bit          exact_latency  = 1'b1;
  int          latency_worst  = 0;
  int          latency_pixels = 0;
  int          in_block_worst = 0;

  // Cases reached, for runs that must reach them
  int          cover_cut[-2:2];
  int          cover_set_clear     = 0;
  int          cover_read_write    = 0;
  int          cover_busy_start    = 0;
  int          cover_core_first    = 0;
  int          cover_discard_first = 0;
  int          cover_axil_first    = 0;
  int          cover_drain_exact   = 0;
  int          cover_lost_axil     = 0;
  int          cover_flat_lanes    = 0;
  int          cover_bound         = 0;
  int          cover_limit_late    = 0;
  int          cover_limit_stall   = 0;
  int          cover_busy_lag      = 0;
  int          cover_drain_stall[1:DRAIN_CLOCKS];

  // Output handshake of the last edges, newest in bit 0 or entry 0
  logic [1:0]  ready_history         = '1;
  bit          stalled_previous      = 1'b0;
  int          outstanding_before[3] = '{0, 0, 0};

  // Forced output stall
  longint      stall_at          = -1;
  int          stall_length      = 0;
  bit          stall_at_ends     = 1'b0;

  initial begin
    foreach (cover_cut[i])
      cover_cut[i] = 0;
    foreach (cover_drain_stall[i])
      cover_drain_stall[i] = 0;
  end

  function automatic logic [31:0] read_register(logic [11:0] address);
    case (address[11:2])
      10'h000: return ID_VALUE;
      10'h001: return {30'b0, registers.ctrl};
      10'h002: return {24'b0, registers.thresh};
      10'h003: return {24'b0, registers.gain};
      10'h004: return {30'b0, frame_error, stripe_open || outstanding > 0};
      10'h005: return {16'b0, stripes_done};
      default: return 32'b0;
    endcase
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;

    value = old_value;
    for (int j = 0; j < 4; j++)
      if (strobe[j])
        value[8 * j +: 8] = data[8 * j +: 8];
    return value;
  endfunction

  // Expected output of a stripe with the settings it captured
  function automatic int resolve_mode(int case_id, int stripe, int rows, settings_t settings, bit open_ok);
    settings_t wanted;

    wanted = cases[case_id].settings[stripe];
    if (rows == 1 || settings == wanted)
      return MODE_MODEL;
    if (!settings.ctrl[0])
      return MODE_IDENTITY;
    // Block rows 0 to 2 get no block confidence, so BLOCK_EN acts only from row 96
    if (rows <= 96 && settings.thresh == wanted.thresh && settings.gain == wanted.gain
        && settings.ctrl[0] == wanted.ctrl[0])
      return MODE_MODEL;
    if (!open_ok)
      fail($sformatf("stripe %0d of %s starts with settings %h that no expected output covers",
                     stripe, cases[case_id].name, settings));
    return MODE_OPEN;
  endfunction

  // ===========================================================================
  // Monitor of every port, one clk edge at a time
  // ===========================================================================

  always @(posedge clk) begin : monitor
    bit           in_accept;
    bit           out_accept;
    bit           top_reset;
    bit           held;
    bit           draining;
    bit           want_ready;
    bit           status_clear;
    bit           set_error;
    bit           ar_accept;
    bit           a_reset;
    bit           a_held;
    settings_t    settings_before;
    logic [31:0]  merged;
    int           offset;
    logic [130:0] out_beat;
    expected_t    entry;
    stripe_run_t  run;
    logic [127:0] want_data;
    logic [2:0]   want_framing;
    int           count_column;
    int           window_end;
    int           latency;
    bit           opens;
    bit           closes;
    bit           discarded;
    logic [2:0]   in_framing;

    in_accept       = s_axis_tvalid && s_axis_tready;
    out_accept      = m_axis_tvalid && m_axis_tready;
    top_reset       = !rst_history[1];
    held            = !rst_history[1] || !rst_history[2];
    draining        = !stripe_open && outstanding > 0;
    settings_before = registers;
    status_clear    = 1'b0;
    set_error       = 1'b0;
    out_beat        = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    // Stream ports against the state after the last edge
    if (core_checked) begin
      if (held) begin
        check(!s_axis_tready, "s_axis_tready high while rst_n holds the stream ports");
        check(!m_axis_tvalid && !m_axis_tlast && m_axis_tuser == 2'b00,
              $sformatf("m_axis_tvalid, tlast, tuser %b %b %b while rst_n holds the stream ports",
                        m_axis_tvalid, m_axis_tlast, m_axis_tuser));
      end else begin
        want_ready = !draining && outstanding < CREDIT_LIMIT && !closed_last;
        if (s_axis_tready !== want_ready)
          fail($sformatf("s_axis_tready %b, expected %b (outstanding %0d, in the block %0d, draining %b, last beat at the edge before %b)",
                         s_axis_tready, want_ready, outstanding, expected.size(), draining, closed_last));
        if (out_waiting)
          check(m_axis_tvalid && out_beat == out_previous, "output beat changed or withdrawn before it was accepted");
        if (m_axis_tvalid && expected.size() == 0)
          fail("m_axis_tvalid high with no beat outstanding");
        if (expected.size() > 0 && edge_number - last_progress > STALL_TIMEOUT)
          fail($sformatf("no output beat for %0d clocks with %0d outstanding", STALL_TIMEOUT, expected.size()));
      end
    end

    // AXI4-Lite slave, at edges of s_axil_aclk
    if (axil_edge) begin
      a_reset = !s_axil_aresetn;
      a_held  = !axil_previous;
      ar_accept = 1'b0;
      if (axil_checked) begin
        if (a_held) begin
          check(!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid,
                "AXI4-Lite ready or valid high while s_axil_aresetn holds the ports");
          check(s_axil_bresp == 2'b00 && s_axil_rresp == 2'b00, "AXI4-Lite response not OKAY in reset");
        end else begin
          if (s_axil_awready !== !(aw_held || b_wait))
            fail($sformatf("s_axil_awready %b with address held %b and response waiting %b", s_axil_awready, aw_held, b_wait));
          if (s_axil_wready !== !(w_held || b_wait))
            fail($sformatf("s_axil_wready %b with data held %b and response waiting %b", s_axil_wready, w_held, b_wait));
          if (s_axil_arready !== !r_wait)
            fail($sformatf("s_axil_arready %b with read data waiting %b", s_axil_arready, r_wait));
          if (s_axil_bvalid !== b_wait)
            fail($sformatf("s_axil_bvalid %b, expected %b", s_axil_bvalid, b_wait));
          if (s_axil_rvalid !== r_wait)
            fail($sformatf("s_axil_rvalid %b, expected %b", s_axil_rvalid, r_wait));
          if (s_axil_bvalid)
            check(s_axil_bresp == 2'b00, "write response not OKAY");
          if (s_axil_rvalid) begin
            check(s_axil_rresp == 2'b00, "read response not OKAY");
            if (s_axil_rdata !== r_expected)
              fail($sformatf("read data %h, expected %h", s_axil_rdata, r_expected));
          end
        end
      end

      if (a_reset) begin
        if (axil_checked && !a_held && (s_axil_awvalid && s_axil_awready || s_axil_wvalid && s_axil_wready
                                        || s_axil_arvalid && s_axil_arready))
          cover_lost_axil++;
        aw_held      = 1'b0;
        w_held       = 1'b0;
        b_wait       = 1'b0;
        r_wait       = 1'b0;
        registers    = SETTINGS_RESET;
        axil_checked = 1'b1;
        axil_reset_edge = edge_number;
      end else begin
        if (!axil_previous)
          axil_release = edge_number;
        if (s_axil_rvalid && s_axil_rready)
          r_wait = 1'b0;
        if (s_axil_bvalid && s_axil_bready)
          b_wait = 1'b0;

        // Read samples the value before this edge
        if (s_axil_arvalid && s_axil_arready) begin
          ar_accept  = 1'b1;
          r_expected = read_register(s_axil_araddr);
          r_wait     = 1'b1;
          if (trace_axil)
            $display("edge %0d read %h expects %h", edge_number, s_axil_araddr, r_expected);
          if (edge_number == axil_release + 2)
            cover_axil_first++;
          if (s_axil_araddr[11:2] == ADDR_STATUS[11:2] && in_accept && !stripe_open && !held)
            cover_busy_start++;
          if (s_axil_araddr[11:2] == ADDR_STATUS[11:2] && !stripe_open && expected.size() == 0 && outstanding > 0)
            cover_busy_lag++;
        end
        if (s_axil_awvalid && s_axil_awready) begin
          aw_held    = 1'b1;
          aw_address = s_axil_awaddr;
          if (edge_number == axil_release + 2)
            cover_axil_first++;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          w_held   = 1'b1;
          w_data   = s_axil_wdata;
          w_strobe = s_axil_wstrb;
        end

        // Write completes at the edge that accepts the later of AW and W
        if (aw_held && w_held) begin
          merged = merge(read_register(aw_address), w_data, w_strobe);
          if (ar_accept && s_axil_araddr[11:2] == aw_address[11:2])
            cover_read_write++;
          case (aw_address[11:2])
            10'h001: registers.ctrl   = merged[1:0];
            10'h002: registers.thresh = merged[7:0];
            10'h003: registers.gain   = merged[7:0];
            10'h004: status_clear     = w_strobe[0] && w_data[1];
            default: ;
          endcase
          if (aw_address[11:2] inside {10'h001, 10'h002, 10'h003}) begin
            settings_write = edge_number;
            offset = int'(edge_number - runs_last_start());
            if (offset >= 1 && offset <= 2)
              cover_cut[offset]++;
          end
          if (trace_axil)
            $display("edge %0d write %h data %h strobe %b", edge_number, aw_address, w_data, w_strobe);
          aw_held = 1'b0;
          w_held  = 1'b0;
          b_wait  = 1'b1;
        end
      end
      axil_previous = s_axil_aresetn;
    end

    // Stream state
    if (!rst_history[0] && rst_n)
      core_release = edge_number;
    if (top_reset) begin
      stripe_open   = 1'b0;
      seek_start    = 1'b1;
      column        = 0;
      outstanding   = 0;
      out_uncounted = 1'b0;
      closed_last   = 1'b0;
      frame_error   = 1'b0;
      stripes_done  = '0;
      expected.delete();
      core_checked  = 1'b1;
      out_waiting   = 1'b0;
    end else begin
      // Output beat of the edge before
      if (out_uncounted)
        outstanding--;
      out_uncounted = 1'b0;

      // Output beat
      if (out_accept && core_checked) begin
        last_progress = edge_number;
        beats_out++;
        if (expected.size() == 0) begin
          fail("output beat accepted with none outstanding");
        end else begin
          entry = expected.pop_front();
          out_uncounted = 1'b1;
          run = runs[entry.run];
          want_framing = {entry.last, entry.first, entry.column == COLUMNS - 1};
          case (run.mode)
            MODE_MODEL:    want_data = cases[run.case_id].outputs[entry.index][127:0];
            MODE_IDENTITY: want_data = entry.data & SAMPLE_MASK;
            default:       want_data = m_axis_tdata & SAMPLE_MASK;
          endcase
          if (m_axis_tdata !== want_data || {m_axis_tuser, m_axis_tlast} !== want_framing)
            fail($sformatf("%s stripe %0d row %0d column %0d: got %h framing %b, expected %h framing %b",
                           cases[run.case_id].name, run.stripe,
                           (entry.index - cases[run.case_id].first_beat[run.stripe]) / COLUMNS, entry.column,
                           out_beat[127:0], out_beat[130:128], want_data, want_framing));
          for (int k = 0; k < LANES; k++) begin
            if (cases[run.case_id].flat_lanes[run.stripe][k]) begin
              cover_flat_lanes++;
              if (m_axis_tdata[16 * k +: 16] !== (entry.data[16 * k +: 16] & 16'h0FFF))
                fail($sformatf("flat lane %0d changed at column %0d: %h from %h", k, entry.column,
                               m_axis_tdata[16 * k +: 16], entry.data[16 * k +: 12]));
            end
            if (m_axis_tdata[16 * k +: 12] != entry.data[16 * k +: 12])
              runs[entry.run].changed++;
          end

          // Latency from the window's last sample
          window_end = (entry.column + 3 > COLUMNS - 1 ? COLUMNS - 1 : entry.column + 3) - entry.column;
          if (entry.number + window_end >= accept_edges.size()) begin
            fail($sformatf("column %0d left before its window's last sample was accepted", entry.column));
          end else begin
            latency = int'(edge_number - accept_edges[entry.number + window_end]);
            latency_pixels++;
            if (latency > latency_worst)
              latency_worst = latency;
            if (exact_latency) begin
              if (latency != (entry.column <= 252 ? 20 : entry.column - 232))
                fail($sformatf("column %0d latency %0d, expected %0d", entry.column, latency,
                               entry.column <= 252 ? 20 : entry.column - 232));
            end else if (ready_since <= accept_edges[entry.number + window_end]
                         || edge_number - ready_since >= PIPELINE_DEPTH) begin
              cover_bound++;
              if (latency > LATENCY_LIMIT)
                fail($sformatf("column %0d latency %0d with the output ready since edge %0d", entry.column,
                               latency, ready_since));
            end
          end

          if (entry.last) begin
            stripes_done++;
            runs[entry.run].last_edge = edge_number;
            if (edge_number == last_close + 23)
              cover_drain_exact++;
          end
        end
      end

      // Beats ahead of the first tuser[0] after rst_n are discarded
      discarded = in_accept && core_checked && seek_start && !s_axis_tuser[0];
      if (discarded) begin
        beats_discarded++;
        if (edge_number == core_release + 3)
          cover_discard_first++;
      end

      // Input beat, with the framing checked against the count
      if (in_accept && core_checked && !discarded) begin
        in_framing   = {s_axis_tuser, s_axis_tlast};
        opens        = !stripe_open;
        count_column = opens ? 0 : column;
        closes       = in_framing[2] && count_column == COLUMNS - 1;
        if (opens != in_framing[1] || in_framing[0] != (count_column == COLUMNS - 1)
            || in_framing[2] && count_column != COLUMNS - 1)
          set_error = 1'b1;
        if (opens) begin
          run.case_id    = offer_case;
          run.stripe     = offer_stripe;
          run.rows       = offer_rows;
          run.settings   = settings_before;
          run.mode       = resolve_mode(offer_case, offer_stripe, offer_rows, settings_before, offer_open_ok);
          run.first_edge = edge_number;
          run.last_edge  = 0;
          run.beats      = 0;
          run.changed    = 0;
          runs.push_back(run);
          offset = int'(settings_write - edge_number);
          if (offset >= -2 && offset <= 0)
            cover_cut[offset]++;
          if (edge_number == core_release + 3)
            cover_core_first++;
          if (edge_number == last_close + 25)
            cover_drain_exact++;
        end
        runs[runs.size() - 1].beats++;
        entry.run    = runs.size() - 1;
        entry.index  = offer_index;
        entry.column = count_column;
        entry.first  = opens;
        entry.last   = closes;
        entry.number = accept_edges.size();
        entry.data   = s_axis_tdata;
        expected.push_back(entry);
        accept_edges.push_back(edge_number);
        beats_accepted++;
        outstanding++;
        seek_start = 1'b0;
        if (expected.size() == 1)
          last_progress = edge_number;
        column      = count_column == COLUMNS - 1 ? 0 : count_column + 1;
        stripe_open = !closes;
        if (closes) begin
          last_close = edge_number;
          if (stall_at_ends) begin
            stall_at     = edge_number + $urandom_range(26, 4);
            stall_length = $urandom_range(40, 1);
          end
        end
      end
      closed_last = in_accept && core_checked && !discarded && closes;

      // Set wins over a clear at the same edge
      if (set_error && status_clear)
        cover_set_clear++;
      frame_error = set_error || frame_error && !status_clear;

      // Beats in the block
      if (core_checked) begin
        if (expected.size() > in_block_worst)
          in_block_worst = expected.size();
        if (expected.size() > CREDIT_LIMIT)
          fail($sformatf("%0d beats in the block, %0d outstanding", expected.size(), outstanding));
        else if (m_axis_tready && edge_number - ready_since >= PIPELINE_DEPTH && expected.size() > CREDIT_LIMIT - 1)
          fail($sformatf("%0d beats in the block with the output ready since edge %0d", expected.size(), ready_since));
      end

      // One-clock stall at the edge before, with the count at or near the limit
      if (m_axis_tready && stalled_previous && ready_history[1]) begin
        if (outstanding_before[1] == CREDIT_LIMIT - 1 && outstanding == CREDIT_LIMIT)
          cover_limit_late++;
        if (outstanding_before[1] == CREDIT_LIMIT && outstanding_before[2] < CREDIT_LIMIT)
          cover_limit_stall++;
      end

      // Stall starting in a drain
      if (!m_axis_tready && ready_history[0] && edge_number - last_close >= 1
          && edge_number - last_close <= DRAIN_CLOCKS)
        cover_drain_stall[int'(edge_number - last_close)]++;
    end

    outstanding_before[2] = outstanding_before[1];
    outstanding_before[1] = outstanding_before[0];
    outstanding_before[0] = outstanding;
    stalled_previous = m_axis_tvalid && !m_axis_tready && !held;
    ready_history    = {ready_history[0], m_axis_tready};

    out_waiting  = m_axis_tvalid && !m_axis_tready && !held;
    out_previous = out_beat;
    if (!m_axis_tready)
      ready_since = edge_number + 1;
    rst_history = {rst_history[1:0], rst_n};
  end

  function automatic longint runs_last_start();
    return runs.size() > 0 ? runs[runs.size() - 1].first_edge : -100;
  endfunction

  // ===========================================================================
  // Output sink
  // ===========================================================================

  int stall_chance = 0;
  int stall_max    = 40;

  // Edges at which m_axis_tready is planned low
  bit stall_edges[longint];

  // Decided a quarter period after the edge, so that a plan made at the edge is seen
  initial begin : sink
    int remaining;

    remaining = 0;
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (edge_number == stall_at)
        remaining = stall_length;
      else if (remaining == 0 && stall_chance > 0 && $urandom_range(999) < stall_chance)
        remaining = $urandom_range(stall_max, 1);
      if (stall_edges.exists(edge_number + 1)) begin
        stall_edges.delete(edge_number + 1);
        drive.m_axis_tready = 1'b0;
      end else if (remaining > 0) begin
        drive.m_axis_tready = 1'b0;
        remaining--;
      end else begin
        drive.m_axis_tready = 1'b1;
      end
    end
  end

  // Low and high lengths in turn from the edge after next, then time to settle
  task automatic stall_pattern(int lengths[$]);
    longint next;

    next = edge_number + 2;
    foreach (lengths[i]) begin
      if (i % 2 == 0)
        for (int j = 0; j < lengths[i]; j++)
          stall_edges[next + j] = 1'b1;
      next += lengths[i];
    end
    repeat (100) @(posedge clk);
  endtask

  // ===========================================================================
  // AXI4-Lite response acceptance
  // ===========================================================================

  int axil_wait_chance = 0;
  bit bready_low       = 1'b0;
  bit rready_low       = 1'b0;

  initial begin : responses
    forever begin
      @(posedge s_axil_aclk);
      drive.s_axil_bready = !bready_low && !(axil_wait_chance > 0 && $urandom_range(99) < axil_wait_chance);
      drive.s_axil_rready = !rready_low && !(axil_wait_chance > 0 && $urandom_range(99) < axil_wait_chance);
    end
  end

  // ===========================================================================
  // Stream source
  // ===========================================================================

  int gap_chance       = 0;
  int gap_max          = 6;
  int gap_after_last   = 0;
  int gap_after_first  = 0;
  bit noise_high_bits  = 1'b0;
  bit source_abort     = 1'b0;

  // Planned gap after the tlast of a row, by row of the stripe
  int gap_after_row[int];

  // Framing bits to flip, by beat of the stripe: {tuser[1], tuser[0], tlast}
  logic [2:0] inject[int];

  function automatic int next_gap(int beat);
    int previous_column;

    if (beat == 0)
      return 0;
    previous_column = (beat - 1) % COLUMNS;
    if (previous_column == COLUMNS - 1 && gap_after_row.exists((beat - 1) / COLUMNS))
      return gap_after_row[(beat - 1) / COLUMNS];
    if (previous_column == COLUMNS - 1 && $urandom_range(99) < gap_after_last)
      return $urandom_range(gap_max, 1);
    if (previous_column == 0 && $urandom_range(99) < gap_after_first)
      return $urandom_range(gap_max, 1);
    if (gap_chance > 0 && $urandom_range(999) < gap_chance)
      return $urandom_range(gap_max, 1);
    return 0;
  endfunction

  // Offers the first rows of a stripe; returns early when source_abort is set
  task automatic send_stripe(int case_id, int stripe, int rows, bit keep_valid = 1'b0, bit open_ok = 1'b0);
    int           base;
    int           total;
    int           gap;
    logic [2:0]   flags;
    logic [127:0] data;

    base  = cases[case_id].first_beat[stripe];
    total = rows * COLUMNS;
    for (int j = 0; j < total; j++) begin
      gap = next_gap(j);
      if (gap > 0) begin
        drive.s_axis_tvalid = 1'b0;
        repeat (gap) @(posedge clk);
      end
      flags = expected_framing(j, j % COLUMNS, j == total - 1);
      if (inject.exists(j))
        flags ^= inject[j];
      data = cases[case_id].inputs[base + j][127:0];
      if (noise_high_bits)
        for (int k = 0; k < LANES; k++)
          data[16 * k + 12 +: 4] = 4'($urandom);
      drive.s_axis_tdata  = data;
      drive.s_axis_tuser  = flags[2:1];
      drive.s_axis_tlast  = flags[0];
      drive.s_axis_tvalid = 1'b1;
      drive.offer_case    = case_id;
      drive.offer_stripe  = stripe;
      drive.offer_rows    = rows;
      drive.offer_index   = base + j;
      drive.offer_open_ok = open_ok;
      do
        @(posedge clk);
      while (!s_axis_tready && !source_abort);
      if (source_abort)
        return;
      beats_sent++;
    end
    if (!keep_valid)
      drive.s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_drained();
    do
      @(posedge clk);
    while (stripe_open || outstanding > 0 || expected.size() > 0);
  endtask

  // ===========================================================================
  // AXI4-Lite master
  // ===========================================================================

  // A reset edge during the access ends it, as it would reset the master too
  function automatic bit axil_reset_since(longint start);
    return !s_axil_aresetn || axil_reset_edge > start;
  endfunction

  // Returns done 0 when s_axil_aresetn ends the write; sync 0 drives in the current cycle
  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                            int aw_delay = 0, int w_delay = 0, bit sync = 1'b1, output bit done);
    bit aborted;
    longint start;

    aborted = 1'b0;
    start   = edge_number;
    if (sync)
      @(posedge s_axil_aclk);
    fork
      begin
        for (int i = 0; i < aw_delay && !aborted; i++) begin
          @(posedge s_axil_aclk);
          aborted |= axil_reset_since(start);
        end
        if (!aborted) begin
          drive.s_axil_awaddr  = address;
          drive.s_axil_awvalid = 1'b1;
          do begin
            @(posedge s_axil_aclk);
            aborted |= axil_reset_since(start);
          end while (!s_axil_awready && !aborted);
          drive.s_axil_awvalid = 1'b0;
        end
      end
      begin
        for (int i = 0; i < w_delay && !aborted; i++) begin
          @(posedge s_axil_aclk);
          aborted |= axil_reset_since(start);
        end
        if (!aborted) begin
          drive.s_axil_wdata  = data;
          drive.s_axil_wstrb  = strobe;
          drive.s_axil_wvalid = 1'b1;
          do begin
            @(posedge s_axil_aclk);
            aborted |= axil_reset_since(start);
          end while (!s_axil_wready && !aborted);
          drive.s_axil_wvalid = 1'b0;
        end
      end
    join
    while (!aborted) begin
      @(posedge s_axil_aclk);
      aborted |= axil_reset_since(start);
      if (!aborted && s_axil_bvalid && s_axil_bready)
        break;
    end
    done = !aborted;
  endtask

  task automatic axil_read(logic [11:0] address, bit sync = 1'b1, output logic [31:0] data, output bit done);
    bit aborted;
    longint start;

    aborted = 1'b0;
    start   = edge_number;
    data    = '0;
    if (sync)
      @(posedge s_axil_aclk);
    drive.s_axil_araddr  = address;
    drive.s_axil_arvalid = 1'b1;
    do begin
      @(posedge s_axil_aclk);
      aborted |= axil_reset_since(start);
    end while (!s_axil_arready && !aborted);
    drive.s_axil_arvalid = 1'b0;
    while (!aborted) begin
      @(posedge s_axil_aclk);
      aborted |= axil_reset_since(start);
      if (!aborted && s_axil_rvalid && s_axil_rready)
        break;
    end
    data = s_axil_rdata;
    done = !aborted;
  endtask

  // Plain accesses; the monitor checks every response against the register model
  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit done;

    axil_write(address, data, strobe, 0, 0, 1'b1, done);
    check(done, $sformatf("write of %h to %h ended by reset", data, address));
  endtask

  task automatic read(logic [11:0] address);
    logic [31:0] data;
    bit          done;

    axil_read(address, 1'b1, data, done);
    check(done, $sformatf("read of %h ended by reset", address));
  endtask

  // Read against a fixed value as well as the register model
  task automatic read_expect(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    bit          done;

    axil_read(address, 1'b1, data, done);
    check(done && data === value, $sformatf("read of %h gave %h, expected %h", address, data, value));
  endtask

  task automatic write_settings(settings_t settings);
    write(ADDR_CTRL, {30'b0, settings.ctrl});
    write(ADDR_THRESH, {24'b0, settings.thresh});
    write(ADDR_GAIN, {24'b0, settings.gain});
  endtask

  task automatic read_all();
    read(ADDR_ID);
    read(ADDR_CTRL);
    read(ADDR_THRESH);
    read(ADDR_GAIN);
    read(ADDR_STATUS);
    read(ADDR_STRIPES);
  endtask

  // ===========================================================================
  // Edges and resets
  // ===========================================================================

  task automatic wait_edge(longint target);
    while (edge_number < target)
      @(posedge clk);
  endtask

  // Leaves the caller just after an edge of the given parity (1: an s_axil_aclk edge)
  task automatic align(int parity);
    @(posedge clk);
    if (edge_number % 2 != parity)
      @(posedge clk);
  endtask

  // Both resets from time 0, then the first beat can be offered
  task automatic start_up();
    wait_edge(3);
    drive.s_axil_aresetn = 1'b1;
    wait_edge(4);
    drive.rst_n = 1'b1;
    wait_edge(8);
  endtask

  // rst_n low for length clocks from the next edge; the caller is just after an edge
  task automatic pulse_core_reset(int length);
    drive.rst_n = 1'b0;
    repeat (length) @(posedge clk);
    drive.rst_n = 1'b1;
  endtask

  // s_axil_aresetn low for length aclk cycles; the caller is just after an aclk edge
  task automatic pulse_axil_reset(int length);
    drive.s_axil_aresetn = 1'b0;
    repeat (length) @(posedge s_axil_aclk);
    drive.s_axil_aresetn = 1'b1;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Workload at the full rate, for the figures and the activity
  task automatic run_workload();
    int          workload;
    stripe_run_t run;
    longint      span;
    int          samples;

    workload = load_case("workload");
    edge_limit = 75000;
    start_up();
    write_settings(cases[workload].settings[0]);
    fork
      send_stripe(workload, 0, cases[workload].rows[0]);
      begin
        while (!(beats_sent > 3000))
          @(posedge clk);
        read(ADDR_STATUS);
        read(ADDR_STRIPES);
      end
    join
    wait_drained();
    read(ADDR_STATUS);
    read(ADDR_STRIPES);

    run = runs[runs.size() - 1];
    span = accept_edges[accept_edges.size() - 1] - run.first_edge + 1;
    samples = int'(longint'(LANES) * run.beats * 1000 / span);
    $display("FIGURE samples_per_kclk %0d", samples);
    $display("FIGURE latency_cycles %0d", latency_worst);
    check(run.beats == cases[workload].inputs.size(), "workload stripe incomplete");
    check(samples >= SAMPLES_GOAL, $sformatf("%0d samples per 1,000 clocks, goal %0d", samples, SAMPLES_GOAL));
    check(latency_worst <= LATENCY_LIMIT, $sformatf("worst latency %0d", latency_worst));
  endtask

  // Output stalls anywhere, near the credit limit and in every clock of a drain, input held valid
  task automatic run_stalls();
    int     timing;
    int     shapes;
    int     offsets[$];
    int     lengths[$];
    longint close_edge;
    longint read_edge;

    timing = load_case("timing");
    shapes = load_case("shapes");
    edge_limit = 60000;
    exact_latency = 1'b0;
    start_up();
    write_settings(cases[timing].settings[0]);
    stall_chance  = 8;
    stall_at_ends = 1'b1;
    fork
      send_stripe(timing, 0, cases[timing].rows[0], 1'b1);
      begin
        while (!(runs.size() == 1))
          @(posedge clk);
        write_settings(cases[shapes].settings[1]);
      end
    join
    fork
      send_stripe(shapes, 1, cases[shapes].rows[1], 1'b1);
      begin
        while (!(runs.size() == 2))
          @(posedge clk);
        write_settings(cases[shapes].settings[2]);
      end
    join
    send_stripe(shapes, 2, 12);
    wait_drained();
    stall_chance  = 0;
    stall_at_ends = 1'b0;
    read(ADDR_STRIPES);

    // Short stalls at the full rate, around the edge at which the count reaches the limit
    fork
      send_stripe(shapes, 2, 12);
      begin
        while (!(runs.size() > 0 && runs[runs.size() - 1].beats > 100 && stripe_open))
          @(posedge clk);
        stall_pattern('{1});
        stall_pattern('{1, 1, 1});
        stall_pattern('{1, 2, 1});
        stall_pattern('{1, 3, 1});
        stall_pattern('{1, 4, 1});
        stall_pattern('{2, 1, 1});
        stall_pattern('{3, 1, 1});
        stall_pattern('{5, 1, 1});
        stall_pattern('{30, 1, 1});
        stall_pattern('{30, 2, 1});
        stall_pattern('{25, 1, 25});
        stall_pattern('{1, 1, 1, 1, 1, 1, 1, 1, 1});
        stall_pattern('{2, 2, 2, 2, 2});
      end
    join
    wait_drained();
    check(cover_limit_late > 0, "no one-clock stall took the count to the limit one edge late");
    check(cover_limit_stall > 0, "no one-clock stall in the clock after the count reached the limit");

    // Stalls that start in every clock of a drain, back-to-back single rows
    for (int k = 1; k <= DRAIN_CLOCKS + 1; k++) begin
      offsets.push_back(k);
      lengths.push_back(1);
    end
    for (int k = 1; k <= DRAIN_CLOCKS + 1; k++) begin
      offsets.push_back(k);
      lengths.push_back(3);
    end
    // The next stripe's first output beat is due 48 clocks after the last beat
    offsets = {offsets, 47, 48, 49, 20, 23, 24};
    lengths = {lengths, 1, 1, 1, 30, 30, 30};
    read_edge = 0;
    foreach (offsets[i]) begin
      fork
        send_stripe(shapes, 0, 1, i < offsets.size() - 1);
        begin
          if (read_edge > 0) begin
            wait_edge(read_edge - 3);
            read(ADDR_STATUS);
          end
        end
      join
      close_edge = edge_number;
      for (int j = 0; j < lengths[i]; j++)
        stall_edges[close_edge + offsets[i] + j] = 1'b1;

      // STATUS one clock after the last output beat, or at the next first beat
      read_edge = 0;
      if (offsets[i] > DRAIN_CLOCKS - 1)
        read_edge = close_edge + 24 + ((close_edge + 24) % 2 == 0 ? 1 : 0);
    end
    wait_drained();
    read(ADDR_STRIPES);

    foreach (cover_drain_stall[k])
      check(cover_drain_stall[k] > 0, $sformatf("no stall started at drain edge %0d", k));
    check(cover_busy_lag > 0, "STATUS never read between the last output beat and the end of the drain");
    check(in_block_worst == CREDIT_LIMIT, $sformatf("at most %0d beats in the block, never the limit", in_block_worst));
    check(latency_worst > LATENCY_LIMIT, "no stall delayed a pixel");
    check(cover_bound > beats_accepted / 2, $sformatf("latency bound checked on %0d pixels only", cover_bound));
  endtask

  // Input gaps anywhere, after tlast and after a row's first beat
  task automatic run_bubbles();
    int timing;

    timing = load_case("timing");
    edge_limit = 40000;
    start_up();
    write_settings(cases[timing].settings[0]);
    gap_chance      = 60;
    gap_after_last  = 50;
    gap_after_first = 30;
    noise_high_bits = 1'b1;
    send_stripe(timing, 0, cases[timing].rows[0]);
    wait_drained();
    check(runs[0].last_edge - runs[0].first_edge > longint'(runs[0].beats) * 11 / 10, "too few input gaps");
    gap_chance      = 0;
    gap_after_last  = 0;
    gap_after_first = 0;
    read(ADDR_STRIPES);
  endtask

  // Back-to-back stripes of 1, 4 and 33 rows, input held valid
  task automatic run_shapes();
    int shapes;
    int count;

    shapes = load_case("shapes");
    count = cases[shapes].rows.size();
    edge_limit = 20000;
    start_up();
    write_settings(cases[shapes].settings[0]);
    for (int i = 0; i < count; i++)
      fork
        send_stripe(shapes, i, cases[shapes].rows[i], i < count - 1);
        begin
          if (i < count - 1) begin
            while (!(runs.size() == i + 1))
              @(posedge clk);
            write_settings(cases[shapes].settings[i + 1]);
          end
        end
      join
    wait_drained();
    read_all();
    check(cover_drain_exact == 2 * (count - 1) + 1,
          $sformatf("%0d stripe ends at E+23 and E+25, expected %0d", cover_drain_exact, 2 * (count - 1) + 1));
  endtask

  // Flat fields and seams, settings written during each drain
  task automatic run_flat();
    int flat;

    flat = load_case("flat");
    edge_limit = 20000;
    start_up();
    foreach (cases[flat].rows[i]) begin
      write_settings(cases[flat].settings[i]);
      send_stripe(flat, i, cases[flat].rows[i]);
    end
    wait_drained();
    read(ADDR_STRIPES);
    check(cover_flat_lanes > 0, "no flat lane was checked");
  endtask

  // BLOCK_EN off, then on, past row 96
  task automatic run_blockrows();
    int blockrows;

    blockrows = load_case("blockrows");
    edge_limit = 60000;
    start_up();
    foreach (cases[blockrows].rows[i]) begin
      write_settings(cases[blockrows].settings[i]);
      send_stripe(blockrows, i, cases[blockrows].rows[i]);
    end
    wait_drained();
    read_all();
    check(runs.size() == cases[blockrows].rows.size(), $sformatf("%0d of %0d blockrows stripes ran",
                                                                runs.size(), cases[blockrows].rows.size()));
    foreach (runs[i])
      check(runs[i].beats == cases[blockrows].rows[i] * COLUMNS, $sformatf("blockrows stripe %0d incomplete", i));
  endtask

  // Reset register values with no write after power-up, then after s_axil_aresetn alone.
  // The first stripe holds windows on confidence steps in every lane. The second
  // runs eight block rows with input gaps, among them the planned gaps after the
  // last row of a block row.
  task automatic run_defaults();
    int        defaults;
    settings_t other;

    defaults = load_case("defaults");
    edge_limit = 150000;
    foreach (cases[defaults].settings[i])
      check(cases[defaults].settings[i] == SETTINGS_RESET, $sformatf("defaults stripe %0d not at the reset values", i));
    start_up();
    read_all();
    send_stripe(defaults, 0, cases[defaults].rows[0]);
    wait_drained();
    read_all();

    // Other settings, then s_axil_aresetn alone while drained
    other = '{ctrl: 2'b01, thresh: 8'h60, gain: 8'h40};
    write_settings(other);
    read_all();
    @(posedge s_axil_aclk);
    pulse_axil_reset(1);
    read_all();

    foreach (GAP_AFTER_BLOCK_ROW[j])
      gap_after_row[BLOCK_HEIGHT * j + BLOCK_HEIGHT - 1] = GAP_AFTER_BLOCK_ROW[j];
    gap_chance     = 4;
    gap_after_last = 25;
    send_stripe(defaults, 1, cases[defaults].rows[1]);
    wait_drained();
    gap_chance     = 0;
    gap_after_last = 0;
    gap_after_row.delete();
    read_all();

    check(runs.size() == 2, $sformatf("%0d of 2 defaults stripes ran", runs.size()));
    foreach (runs[i]) begin
      check(runs[i].settings == SETTINGS_RESET && runs[i].mode == MODE_MODEL,
            $sformatf("defaults stripe %0d ran with settings %h", i, runs[i].settings));
      check(runs[i].beats == cases[defaults].rows[i] * COLUMNS, $sformatf("defaults stripe %0d incomplete", i));
    end
    check(runs[1].last_edge - runs[1].first_edge > longint'(runs[1].beats) + 200, "too few input gaps");
  endtask

  // rst_n alone in mid-traffic, at both phases of s_axil_aclk and through a register write
  task automatic run_reset_core();
    int     shapes;
    int     passes;
    int     phase;
    int     offset;
    bit     in_drain;
    int     length;
    int     first_run;
    longint assert_edge;
    longint target;

    shapes = load_case("shapes");
    passes = 8;
    edge_limit = 30000;
    check(cases[shapes].changed_pixels(2, 4) > 0, "the first rows of shapes stripe 2 do not tell the settings apart");
    start_up();
    write_settings(cases[shapes].settings[2]);
    for (int i = 0; i < passes; i++) begin
      phase    = i % 2;
      offset   = (i / 2) % 4;
      in_drain = i >= 6;
      length   = i == 7 ? 5 : 2;
      first_run = runs.size();
      fork
        begin
          if (in_drain)
            send_stripe(shapes, 2, 4);
          else
            send_stripe(shapes, 2, cases[shapes].rows[2], 1'b1);
        end
        begin
          if (in_drain)
            while (!(runs.size() > first_run && !stripe_open && outstanding > 0))
              @(posedge clk);
          else
            while (!(runs.size() > first_run && runs[first_run].beats > 200 + 37 * i))
              @(posedge clk);
          assert_edge = edge_number + 4;
          if (assert_edge % 2 != phase)
            assert_edge++;
          fork
            begin
              wait_edge(assert_edge);
              source_abort = !in_drain;
              pulse_core_reset(length);
              source_abort = 1'b0;
              fork
                send_stripe(shapes, 2, 4);
                begin
                  if (edge_number % 2 == 0)
                    @(posedge s_axil_aclk);
                  read(ADDR_STATUS);
                end
              join
            end
            begin
              target = assert_edge + 2 * offset + (phase == 0 ? 1 : 0);
              wait_edge(target - 3);
              write(ADDR_CTRL, i % 2 == 0 ? 32'h0 : 32'h1);
            end
          join
        end
      join
      wait_drained();
      read_all();
    end
    check(cover_core_first == passes, $sformatf("%0d of %0d fresh stripes accepted at release edge 4",
                                                cover_core_first, passes));
  endtask

  // One s_axil_aresetn case of an AXI4-Lite transfer; the caller is just after an aclk edge
  task automatic axil_reset_case(int kind);
    logic [31:0] data;
    bit          done;

    case (kind)
      0: fork
           axil_write(ADDR_THRESH, 32'h77, 4'hF, 0, 0, 1'b0, done);
           pulse_axil_reset(1);
         join
      1: fork
           axil_write(ADDR_THRESH, 32'h77, 4'hF, 0, 3, 1'b0, done);
           begin
             @(posedge s_axil_aclk);
             pulse_axil_reset(1);
           end
         join
      2: begin
           bready_low = 1'b1;
           fork
             axil_write(ADDR_GAIN, 32'h55, 4'hF, 0, 0, 1'b0, done);
             begin
               repeat (2) @(posedge s_axil_aclk);
               pulse_axil_reset(1);
             end
           join
           bready_low = 1'b0;
         end
      3: fork
           axil_read(ADDR_CTRL, 1'b0, data, done);
           pulse_axil_reset(1);
         join
      4: begin
           rready_low = 1'b1;
           fork
             axil_read(ADDR_THRESH, 1'b0, data, done);
             begin
               repeat (2) @(posedge s_axil_aclk);
               pulse_axil_reset(1);
             end
           join
           rready_low = 1'b0;
         end
      5: fork
           axil_write(ADDR_CTRL, 32'h0, 4'hF, 3, 0, 1'b0, done);
           begin
             @(posedge s_axil_aclk);
             pulse_axil_reset(1);
           end
         join
      6: fork
           axil_write(ADDR_GAIN, 32'h66, 4'hF, 0, 0, 1'b0, done);
           begin
             @(posedge s_axil_aclk);
             pulse_axil_reset(1);
           end
         join
      default: fork
           axil_read(ADDR_GAIN, 1'b0, data, done);
           begin
             @(posedge s_axil_aclk);
             pulse_axil_reset(1);
           end
         join
    endcase
    check(!done, $sformatf("AXI4-Lite transfer of reset case %0d completed across the reset", kind));

    // A request in the first cycle after the reset
    fork
      axil_write(ADDR_THRESH, 32'h5A, 4'hF, 0, 0, 1'b0, done);
      axil_read(ADDR_GAIN, 1'b0, data, done);
    join
    read_all();
  endtask

  // s_axil_aresetn alone, in every cycle of a transfer, while a stripe runs
  task automatic run_reset_axil();
    int timing;
    int shapes;
    int passes;

    timing = load_case("timing");
    shapes = load_case("shapes");
    passes = 8;
    edge_limit = 30000;
    start_up();
    write_settings(cases[timing].settings[0]);
    fork
      send_stripe(timing, 0, cases[timing].rows[0]);
      for (int i = 0; i < passes; i++) begin
        repeat ($urandom_range(500, 150)) @(posedge clk);
        @(posedge s_axil_aclk);
        axil_reset_case(i);
      end
    join
    wait_drained();
    check(cover_axil_first >= 2 * passes, $sformatf("%0d requests accepted at release edge 2, expected %0d",
                                                     cover_axil_first, 2 * passes));
    check(cover_lost_axil > 0, "no request met assertion edge 1 of s_axil_aresetn");

    // Drained: the shadows follow the reset values
    write(ADDR_CTRL, 32'h0);
    @(posedge s_axil_aclk);
    pulse_axil_reset(1);
    send_stripe(shapes, 2, 4, 1'b0, 1'b1);
    wait_drained();
    check(runs[runs.size() - 1].settings == SETTINGS_RESET, "stripe after s_axil_aresetn without the reset values");
    check(runs[runs.size() - 1].changed > 0, "stripe after s_axil_aresetn left every pixel raw");

    // Written again first
    write_settings(cases[shapes].settings[2]);
    send_stripe(shapes, 2, 4);
    wait_drained();
    read_all();
  endtask

  // Both resets together, from a random start state
  task automatic run_reset_both();
    int          shapes;
    int          passes;
    int          phase;
    int          kind;
    logic [31:0] data;
    bit          done;

    shapes = load_case("shapes");
    passes = 6;
    edge_limit = 30000;

    // First reset at the minimum lengths, with requests in the first cycle after it
    wait_edge(1);
    drive.s_axil_aresetn = 1'b1;
    fork
      begin
        wait_edge(2);
        drive.rst_n = 1'b1;
        send_stripe(shapes, 0, 1);
      end
      axil_read(ADDR_ID, 1'b0, data, done);
    join
    wait_drained();
    read_all();

    for (int i = 0; i < passes; i++) begin
      phase = i % 2;
      kind  = i / 2;
      write_settings(cases[shapes].settings[2]);
      fork
        send_stripe(shapes, 2, cases[shapes].rows[2], 1'b1);
        begin
          while (!(runs.size() > 0 && runs[runs.size() - 1].beats > 150 + 61 * i && stripe_open))
            @(posedge clk);
          @(posedge s_axil_aclk);
          fork
            begin
              if (kind == 0)
                axil_write(ADDR_THRESH, 32'h44, 4'hF, 0, 0, 1'b0, done);
              else if (kind == 1) begin
                rready_low = 1'b1;
                axil_read(ADDR_CTRL, 1'b0, data, done);
                rready_low = 1'b0;
              end
            end
            begin
              if (kind == 1)
                repeat (2) @(posedge s_axil_aclk);
              if (phase == 0)
                @(posedge clk);
              source_abort = 1'b1;
              drive.rst_n = 1'b0;
              if (phase == 0)
                @(posedge clk);
              drive.s_axil_aresetn = 1'b0;
              @(posedge s_axil_aclk);
              drive.s_axil_aresetn = 1'b1;
              fork
                begin
                  if (phase == 1)
                    @(posedge clk);
                  drive.rst_n = 1'b1;
                  source_abort = 1'b0;
                  send_stripe(shapes, 0, 1);
                end
                axil_write(ADDR_CTRL, 32'h0, 4'hF, 0, 0, 1'b0, done);
              join
            end
          join
        end
      join
      wait_drained();
      read_all();
      write_settings(cases[shapes].settings[2]);
      send_stripe(shapes, 2, 4);
      wait_drained();
    end
    check(cover_core_first == passes + 1, $sformatf("%0d of %0d fresh stripes accepted at release edge 4",
                                                    cover_core_first, passes + 1));
  endtask

  // Framing, settings and count of the stripes after a cut one
  function automatic void check_later_runs(int first_run, int case_id, int count);
    stripe_run_t run;

    check(runs.size() == first_run + count, $sformatf("%0d stripes after the cut one, expected %0d",
                                                      runs.size() - first_run, count));
    for (int i = first_run; i < runs.size(); i++) begin
      run = runs[i];
      check(run.case_id == case_id && run.beats == run.rows * COLUMNS && run.last_edge > 0,
            $sformatf("stripe %0d of %s opened at edge %0d with %0d beats, last beat out at edge %0d",
                      run.stripe, cases[run.case_id].name, run.first_edge, run.beats, run.last_edge));
      check(run.mode == MODE_MODEL && run.settings == cases[case_id].settings[run.stripe],
            $sformatf("stripe %0d of %s ran with settings %h", run.stripe, cases[run.case_id].name, run.settings));
    end
  endfunction

  // rst_n at columns 100 and 101 of a 2-row stripe, and the source goes on with it.
  // The later stripes are shapes 0 and 1 of one row, then 4 rows of shapes 2,
  // because a 1-row stripe leaves raw whatever its settings.
  task automatic run_reset_cut();
    int     defaults;
    int     shapes;
    int     first_run;
    int     out_before;
    int     rest;
    longint first_edge;

    defaults = load_case("defaults");
    shapes = load_case("shapes");
    edge_limit = 20000;
    check(cases[shapes].changed_pixels(2, 4) > 0, "the first rows of shapes stripe 2 do not tell the settings apart");
    start_up();
    read_all();

    // Cut stripe at the reset values, with the next settings written while it is open
    out_before = 0;
    fork
      send_stripe(defaults, 0, 2, 1'b1);
      begin
        while (!(runs.size() == 1))
          @(posedge clk);
        first_edge = runs[0].first_edge;
        write_settings(cases[shapes].settings[0]);
        check(edge_number < first_edge + 99, "settings write not done before the reset");
        wait_edge(first_edge + 99);
        pulse_core_reset(2);
        wait_edge(first_edge + 104);
        out_before = beats_out;

        // Drained while the rest of the stripe is discarded
        read_expect(ADDR_STATUS, 32'h0);
        read_expect(ADDR_STRIPES, 32'h0);
        check(beats_discarded > 0 && runs.size() == 1, "STATUS not read while beats were discarded");
      end
    join
    first_run = runs.size();

    // Three later stripes, each with settings written while the one before is open
    for (int i = 0; i < 3; i++)
      fork
        send_stripe(shapes, i, i < 2 ? 1 : 4, i < 2);
        begin
          if (i < 2) begin
            while (!(runs.size() == first_run + i + 1))
              @(posedge clk);
            write_settings(cases[shapes].settings[i + 1]);
          end
        end
      join
    wait_drained();
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_STRIPES, 32'd3);
    read_all();

    rest = 2 * COLUMNS - 102;
    check(runs[0].beats == 102,
          $sformatf("cut stripe took %0d beats before the reset, expected columns 0 to 101", runs[0].beats));
    check(beats_discarded == rest, $sformatf("%0d beats discarded, expected %0d", beats_discarded, rest));
    check(cover_discard_first == 1, "column 102 not accepted at release edge 4");
    check(first_run < runs.size() && runs[first_run].first_edge == core_release + 3 + rest,
          "discarded beats not accepted back to back up to the next stripe");
    check_later_runs(first_run, shapes, 3);
    check(beats_out - out_before == 6 * COLUMNS,
          $sformatf("%0d output beats after the reset, expected %0d", beats_out - out_before, 6 * COLUMNS));
  endtask

  // rst_n while drained, as the source starts a 1-row stripe at assertion edge 1
  // or 2 and goes on with it, at both phases of s_axil_aclk. The second later
  // stripe has 4 rows, so that its settings show.
  task automatic run_reset_idle();
    int     shapes;
    int     passes;
    int     late;
    int     first_run;
    int     out_before;
    int     discarded_before;
    int     discard_first_before;
    int     rest;
    longint assert_edge;

    shapes = load_case("shapes");
    passes = 4;
    discard_first_before = cover_discard_first;
    edge_limit = edge_number + 20000;
    check(cases[shapes].changed_pixels(2, 4) > 0, "the first rows of shapes stripe 2 do not tell the settings apart");
    start_up();
    send_stripe(shapes, 0, 1);
    wait_drained();

    for (int i = 0; i < passes; i++) begin
      late = i / 2;
      rest = COLUMNS - 2 + late;
      write_settings(cases[shapes].settings[1]);
      read_all();
      first_run = runs.size();
      out_before = beats_out;
      discarded_before = beats_discarded;
      assert_edge = edge_number + 4;
      if (assert_edge % 2 != i % 2)
        assert_edge++;
      fork
        begin
          wait_edge(assert_edge - 1);
          pulse_core_reset(2);
        end
        begin
          wait_edge(assert_edge - 1 + late);
          send_stripe(shapes, 0, 1, 1'b1);
        end
      join

      // Two later stripes, the second with settings written while the first is open
      fork
        send_stripe(shapes, 1, 1, 1'b1);
        begin
          while (!(runs.size() == first_run + 2))
            @(posedge clk);
          write_settings(cases[shapes].settings[2]);
        end
      join
      send_stripe(shapes, 2, 4);
      wait_drained();
      read_expect(ADDR_STATUS, 32'h0);
      read_expect(ADDR_STRIPES, 32'd2);
      read_all();

      check(runs.size() > first_run && runs[first_run].first_edge == assert_edge + late
            && runs[first_run].beats == 2 - late,
            $sformatf("pass %0d: lost stripe not accepted from assertion edge %0d", i, late + 1));
      check(beats_discarded - discarded_before == rest,
            $sformatf("pass %0d: %0d beats discarded, expected %0d", i, beats_discarded - discarded_before, rest));
      check(runs.size() > first_run + 1 && runs[first_run + 1].first_edge == core_release + 3 + rest,
            $sformatf("pass %0d: discarded beats not accepted back to back from release edge 4", i));
      check_later_runs(first_run + 1, shapes, 2);
      check(beats_out - out_before == 5 * COLUMNS,
            $sformatf("pass %0d: %0d output beats after the reset, expected %0d", i, beats_out - out_before,
                      5 * COLUMNS));
    end
    check(cover_discard_first - discard_first_before == passes,
          $sformatf("%0d of %0d passes discarded a beat at release edge 4",
                    cover_discard_first - discard_first_before, passes));
  endtask

  // Register map, transfer orders, requests that meet and the settings cut-off
  task automatic run_axil();
    int          shapes;
    longint      first_edge;
    longint      write_edge;
    int          delta;
    int          j;
    logic [31:0] data;
    bit          done;
    logic [11:0] addresses[8];

    shapes = load_case("shapes");
    edge_limit = 30000;
    check(cases[shapes].changed_pixels(2, 4) > 0, "the first rows of shapes stripe 2 do not tell the settings apart");
    start_up();

    // Reset values and empty addresses
    read_all();
    read(12'h018);
    read(12'h01C);
    read(12'h040);
    read(12'h3FC);
    read(12'h800);
    read(12'hFFF);
    read(12'h006);
    read(12'h00B);

    // Fields, strobes and read-only registers
    write(ADDR_CTRL, 32'hFFFF_FFFC);
    read(ADDR_CTRL);
    write(ADDR_CTRL, 32'h0000_0003, 4'b0000);
    write(ADDR_CTRL, 32'h0000_0303, 4'b0010);
    read(ADDR_CTRL);
    write(ADDR_THRESH, 32'h1234_56A5, 4'b0001);
    write(ADDR_THRESH, 32'hFFFF_FF5A, 4'b1110);
    read(ADDR_THRESH);
    write(ADDR_GAIN, 32'hDEAD_BE3C);
    read(ADDR_GAIN);
    write(ADDR_ID, 32'hFFFF_FFFF);
    write(ADDR_STRIPES, 32'hFFFF_FFFF);
    write(ADDR_STATUS, 32'hFFFF_FFFF);
    write(12'h018, 32'hFFFF_FFFF);
    write(12'hFFC, 32'hFFFF_FFFF);
    write(12'h00A, 32'h0000_0042);
    read_all();
    read(12'h018);

    // AW and W in either order or together
    axil_write(ADDR_GAIN, 32'h11, 4'hF, 0, 0, 1'b1, done);
    axil_write(ADDR_GAIN, 32'h22, 4'hF, 1, 0, 1'b1, done);
    axil_write(ADDR_GAIN, 32'h33, 4'hF, 0, 1, 1'b1, done);
    axil_write(ADDR_GAIN, 32'h44, 4'hF, 3, 0, 1'b1, done);
    axil_write(ADDR_GAIN, 32'h55, 4'hF, 0, 3, 1'b1, done);
    axil_write(ADDR_THRESH, 32'h66, 4'hF, 2, 1, 1'b1, done);
    read(ADDR_GAIN);
    read(ADDR_THRESH);

    // Writes and reads of one register at one edge, then of two registers
    addresses = '{ADDR_CTRL, ADDR_THRESH, ADDR_GAIN, ADDR_STATUS, ADDR_STRIPES, ADDR_ID, 12'h018, ADDR_CTRL};
    foreach (addresses[i]) begin
      fork
        axil_write(addresses[i], 32'h0000_0081 + 32'(i), 4'hF, 0, 0, 1'b1, done);
        axil_read(addresses[i], 1'b1, data, done);
      join
      read(addresses[i]);
    end
    fork
      axil_write(ADDR_THRESH, 32'h0000_0019, 4'hF, 0, 0, 1'b1, done);
      axil_read(ADDR_GAIN, 1'b1, data, done);
    join

    // Random orders and response waits
    axil_wait_chance = 40;
    for (int i = 0; i < 24; i++) begin
      fork
        axil_write(addresses[$urandom_range(7)], $urandom, 4'($urandom), $urandom_range(2), $urandom_range(2),
                   1'b1, done);
        axil_read(addresses[$urandom_range(7)], 1'b1, data, done);
      join
    end
    axil_wait_chance = 0;

    // Settings cut-off at the edge that accepts first_edge stripe's first beat
    write_settings(cases[shapes].settings[2]);
    for (delta = -2; delta <= 2; delta++) begin
      wait_drained();
      first_edge = edge_number + 10;
      if ((first_edge + delta) % 2 == 0)
        first_edge++;
      write_edge = first_edge + delta;
      fork
        begin
          wait_edge(first_edge - 1);
          send_stripe(shapes, 2, 4);
        end
        begin
          wait_edge(write_edge - 3);
          write(ADDR_CTRL, {31'b0, !registers.ctrl[0]});
        end
        begin
          if (first_edge % 2 == 1) begin
            wait_edge(first_edge - 3);
            read(ADDR_STATUS);
          end
        end
      join
    end

    // A write during the drain applies to the next stripe
    wait_drained();
    send_stripe(shapes, 2, 4);
    write(ADDR_CTRL, {31'b0, !registers.ctrl[0]});
    send_stripe(shapes, 2, 4);
    wait_drained();

    // Malformed framing, and FRAME_ERR set at the edge of first_edge clear
    inject[0]       = 3'b010;
    inject[100]     = 3'b001;
    inject[511]     = 3'b001;
    inject[300]     = 3'b100;
    inject[400]     = 3'b010;
    fork
      send_stripe(shapes, 2, 4);
      begin
        while (!(runs.size() > 0 && stripe_open))
          @(posedge clk);
        first_edge = runs[runs.size() - 1].first_edge;
        read(ADDR_STATUS);
        write(ADDR_STATUS, 32'h2);
        read(ADDR_STATUS);

        // Clear at the edge that sets
        j = 600 + ((first_edge + 600) % 2 == 0 ? 1 : 0);
        inject[j] = 3'b001;
        wait_edge(first_edge + j - 3);
        write(ADDR_STATUS, 32'h2);
        read(ADDR_STATUS);
        write(ADDR_STATUS, 32'h2);

        // Clear one edge before the set, then one edge after
        j = 700 + ((first_edge + 700) % 2 == 0 ? 0 : 1);
        inject[j] = 3'b001;
        wait_edge(first_edge + j - 1 - 3);
        write(ADDR_STATUS, 32'h2);
        read(ADDR_STATUS);
        write(ADDR_STATUS, 32'h2);
        j = 800 + ((first_edge + 800) % 2 == 0 ? 0 : 1);
        inject[j] = 3'b001;
        wait_edge(first_edge + j + 1 - 3);
        write(ADDR_STATUS, 32'h2);
        read(ADDR_STATUS);

        // Read at the edge that sets
        j = 900 + ((first_edge + 900) % 2 == 0 ? 1 : 0);
        inject[j] = 3'b001;
        wait_edge(first_edge + j - 3);
        read(ADDR_STATUS);
        read(ADDR_STATUS);
      end
    join
    wait_drained();
    inject.delete();
    read_all();
    write(ADDR_STATUS, 32'h2);
    read_all();

    for (int d = -2; d <= 2; d++)
      check(cover_cut[d] > 0, $sformatf("no stripe started with first_edge settings write at edge offset %0d", d));
    check(cover_read_write >= 6, $sformatf("%0d writes and reads of one register at one edge", cover_read_write));
    check(cover_set_clear >= 1, "FRAME_ERR never set at the edge of first_edge clear");
    check(cover_busy_start >= 1, "STATUS never read at the edge that accepts first_edge first beat");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : main
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      $finish;
    end
    void'($urandom(seed));
    $display("BENCH %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":   run_workload();
      "stalls":     run_stalls();
      "bubbles":    run_bubbles();
      "shapes":     run_shapes();
      "flat":       run_flat();
      "blockrows":  run_blockrows();
      "defaults":   run_defaults();
      "reset_core": run_reset_core();
      "reset_axil": run_reset_axil();
      "reset_both": run_reset_both();
      "reset_cut":  run_reset_cut();
      "reset_idle": run_reset_idle();
      "reset_source": begin
        run_reset_cut();
        run_reset_idle();
      end
      "axil":       run_axil();
      default:      fail({"unknown test ", test_name});
    endcase

    repeat (4) @(posedge clk);
    check(expected.size() == 0, $sformatf("%0d beats never left", expected.size()));
    $display("BENCH %s: %0d beats in, %0d stripes, worst latency %0d over %0d pixels, %0d clocks",
             test_name, beats_accepted, runs.size(), latency_worst, latency_pixels, edge_number);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
