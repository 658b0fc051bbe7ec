// ===========================================================================
// dmr_registers.sv : AXI4-Lite register file
// ===========================================================================

module dmr_registers
  import dmr_pkg::*;
(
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

  input  logic         busy,
  input  logic [15:0]  stripes,
  input  logic         frame_error,
  output logic         status_clear,

  output logic         ctrl_enable,
  output logic         ctrl_block_enable,
  output logic [7:0]   thresh,
  output logic [7:0]   gain
);

  // Word addresses
  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_CTRL    = 10'h001;
  localparam logic [9:0] WORD_THRESH  = 10'h002;
  localparam logic [9:0] WORD_GAIN    = 10'h003;
  localparam logic [9:0] WORD_STATUS  = 10'h004;
  localparam logic [9:0] WORD_STRIPES = 10'h005;

  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [7:0]  w_byte;
  logic        w_strobe;

  logic        aw_accept;
  logic        w_accept;
  logic        ar_accept;
  logic        write_now;
  logic [9:0]  write_word;
  logic [7:0]  write_byte;
  logic        write_strobe;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic [15:0] read_value;
  logic [15:0] read_data;
  logic        read_id;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------

  // The register is written at the edge that accepts the later of AW and W
  assign aw_accept    = s_axil_awvalid && s_axil_awready;
  assign w_accept     = s_axil_wvalid && s_axil_wready;
  assign write_now    = (aw_accept || aw_held) && (w_accept || w_held);
  assign write_word   = aw_accept ? s_axil_awaddr[11:2] : aw_word;
  assign write_byte   = w_accept ? s_axil_wdata[7:0] : w_byte;
  assign write_strobe = w_accept ? s_axil_wstrb[0] : w_strobe;

  always_comb begin
    aw_held_next = aw_held || aw_accept;
    w_held_next  = w_held || w_accept;
    bvalid_next  = s_axil_bvalid && !s_axil_bready;
    if (write_now) begin
      aw_held_next = 1'b0;
      w_held_next  = 1'b0;
      bvalid_next  = 1'b1;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
    end else begin
      aw_held        <= aw_held_next;
      w_held         <= w_held_next;
      s_axil_bvalid  <= bvalid_next;
      s_axil_awready <= !aw_held_next && !bvalid_next;
      s_axil_wready  <= !w_held_next && !bvalid_next;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (aw_accept) begin
      aw_word <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (w_accept) begin
      w_byte   <= s_axil_wdata[7:0];
      w_strobe <= s_axil_wstrb[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      ctrl_enable       <= CTRL_RESET[0];
      ctrl_block_enable <= CTRL_RESET[1];
      thresh            <= THRESH_RESET;
      gain              <= GAIN_RESET;
    end else if (write_now && write_strobe) begin
      case (write_word)
        WORD_CTRL: begin
          ctrl_enable       <= write_byte[0];
          ctrl_block_enable <= write_byte[1];
        end
        WORD_THRESH: thresh <= write_byte;
        WORD_GAIN:   gain <= write_byte;
        default: ;
      endcase
    end
  end

  // FRAME_ERR is core state, so its clear goes to the core as a request
  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      status_clear <= 1'b0;
    end else begin
      status_clear <= write_now && write_strobe && write_word == WORD_STATUS && write_byte[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Read channels
  // ---------------------------------------------------------------------------

  assign ar_accept   = s_axil_arvalid && s_axil_arready;
  assign rvalid_next = ar_accept || (s_axil_rvalid && !s_axil_rready);

  // Only ID has bits above 15, and those are constant
  always_comb begin
    case (s_axil_araddr[11:2])
      WORD_ID:      read_value = {ID_CODE[7:0], 8'(N_BINS)};
      WORD_CTRL:    read_value = {14'd0, ctrl_block_enable, ctrl_enable};
      WORD_THRESH:  read_value = {8'd0, thresh};
      WORD_GAIN:    read_value = {8'd0, gain};
      WORD_STATUS:  read_value = {14'd0, frame_error, busy};
      WORD_STRIPES: read_value = stripes;
      default:      read_value = '0;
    endcase
  end

  always_ff @(posedge s_axil_aclk) begin
    if (!s_axil_aresetn) begin
      s_axil_rvalid  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_rvalid  <= rvalid_next;
      s_axil_arready <= !rvalid_next;
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (ar_accept) begin
      read_data <= read_value;
      read_id   <= s_axil_araddr[11:2] == WORD_ID;
    end
  end

  assign s_axil_rdata = {read_id ? ID_CODE[23:8] : 16'd0, read_data};

endmodule
