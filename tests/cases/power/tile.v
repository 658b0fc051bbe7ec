module dmr_tile (clk,
    col_valid,
    pix_valid,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input col_valid;
 output pix_valid;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _003_;
 wire _004_;
 wire _005_;
 wire _006_;
 wire _007_;
 wire _008_;
 wire _009_;
 wire _013_;
 wire clknet_0_clk;

 BUFx12f_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \clockgate$_1  (.ENA(_003_),
    .GCLK(_004_),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 SDFHx1_ASAP7_75t_R \u_row_window.main[0][0]$_DFFE_PP_  (.CLK(_004_),
    .QN(_005_),
    .D(_006_),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_row_transform.vector[0][0][0]$_DFFE_PP_  (.CLK(_004_),
    .QN(_007_),
    .D(_008_),
    .SE(scan_en),
    .SI(_009_));
 SDFHx1_ASAP7_75t_R \valid[1]$_SDFF_PPN_  (.CLK(clknet_0_clk),
    .QN(_013_),
    .D(col_valid),
    .SE(scan_en),
    .SI(_007_));
 BUFx2_ASAP7_75t_R hold1 (.A(_005_),
    .Y(_009_));
 INVx1_ASAP7_75t_R _010_ (.A(col_valid),
    .Y(_006_));
 XOR2x2_ASAP7_75t_R _011_ (.A(_005_),
    .B(col_valid),
    .Y(_008_));
 BUFx2_ASAP7_75t_R _012_ (.A(col_valid),
    .Y(_003_));
 INVx1_ASAP7_75t_R output1 (.A(_013_),
    .Y(pix_valid));
 BUFx2_ASAP7_75t_R scan_out_0 (.A(_013_),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_R _014_ (.L(scan_out[1]));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
