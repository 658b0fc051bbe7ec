// ===========================================================================
// xreset_tb.sv : four-state check of control outputs after reset
// ===========================================================================

`timescale 1ns/1ps

module xreset_tb;

  localparam real CLK_PERIOD   = 0.714;
  localparam int  RESET_CLOCKS = 8;
  localparam int  WATCH_CLOCKS = 64;

  logic         clk;
  logic         s_axil_aclk;
  logic         rst_n;
  logic         s_axil_aresetn;

  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [1:0]   s_axis_tuser;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic [67:0]  scan_in;
  logic [67:0]  scan_out;

  souris_dmr dut (.*);

  // Clocks with coincident rising edges, both set in the same time step
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0) clk = 1'b1;
      #(CLK_PERIOD / 2.0) clk = 1'b0;
    end
  end

  initial begin
    s_axil_aclk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0) s_axil_aclk = 1'b1;
      #(CLK_PERIOD)       s_axil_aclk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  // Control outputs
  logic [13:0] control;
  assign control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                    s_axil_arready, s_axil_rvalid, s_axil_rresp};

  int unknown_clocks = 0;

  initial begin
    // Inputs idle and known, state unknown
    rst_n          = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tvalid  = 1'b0;
    s_axis_tlast   = 1'b0;
    s_axis_tuser   = '0;
    m_axis_tready  = 1'b1;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b1;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    scan_en        = 1'b0;
    scan_in        = '0;

    repeat (RESET_CLOCKS) @(posedge clk);
    @(negedge clk);
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;

    // Every control output must be known from the distribution delay on
    repeat (4) @(posedge clk);
    repeat (WATCH_CLOCKS) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        unknown_clocks++;
        $display("XRESET unknown control outputs %b at %t", control, $realtime);
      end
    end

    if (unknown_clocks == 0) begin
      $display("XRESET PASS");
    end else begin
      $error("XRESET FAIL: %0d clocks with an unknown control output", unknown_clocks);
    end
    $finish;
  end

endmodule
