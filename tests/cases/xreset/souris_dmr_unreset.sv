// ===========================================================================
// souris_dmr_unreset.sv : stand-in with a control output never reset
// ===========================================================================

module souris_dmr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  input  logic         scan_en,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

  // The ready register takes its own value and never leaves X
  always_ff @(posedge clk) begin
    s_axis_tready <= s_axis_tready;
  end

  assign m_axis_tdata   = '0;
  assign m_axis_tvalid  = 1'b0;
  assign m_axis_tlast   = 1'b0;
  assign m_axis_tuser   = '0;
  assign s_axil_awready = 1'b0;
  assign s_axil_wready  = 1'b0;
  assign s_axil_bresp   = '0;
  assign s_axil_bvalid  = 1'b0;
  assign s_axil_arready = 1'b0;
  assign s_axil_rdata   = '0;
  assign s_axil_rresp   = '0;
  assign s_axil_rvalid  = 1'b0;
  assign scan_out       = '0;

endmodule
