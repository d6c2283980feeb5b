// Synchronizer first stage on a scan chain

module llr_port (core_clk, pcs_clk, core_rst_n, pcs_rst_n, scan_en, test_mode, scan_in, scan_out,
  sw_tx_tvalid, sw_rx_tvalid, mac_rx_tvalid, mac_tx_tvalid, st_rd_data_valid, st_wr_en,
  cfg_valid, cfg_rsp_valid, pcs_ctl_rx_valid, pcs_ctl_tx_valid);
  input core_clk;
  input pcs_clk;
  input core_rst_n;
  input pcs_rst_n;
  input scan_en;
  input test_mode;
  input [8:0] scan_in;
  output [8:0] scan_out;
  input sw_tx_tvalid;
  output sw_rx_tvalid;
  input mac_rx_tvalid;
  output mac_tx_tvalid;
  input st_rd_data_valid;
  output st_wr_en;
  input cfg_valid;
  output cfg_rsp_valid;
  input pcs_ctl_rx_valid;
  output pcs_ctl_tx_valid;

  wire rd_gray_qn;
  wire wr_gray_qn;
  wire meta_qn;

  // core_clk chain: a pointer register, then the first and second stage
  SDFHx1_ASAP7_75t_R \u_ctl_in_crossing.rd_gray[0] (.CLK(core_clk), .D(rd_gray_qn), .SE(scan_en),
    .SI(scan_in[0]), .QN(rd_gray_qn));
  SDFHx1_ASAP7_75t_R \u_ctl_in_crossing.u_wr_gray_sync.meta[0] (.CLK(core_clk), .D(wr_gray_qn), .SE(scan_en),
    .SI(rd_gray_qn), .QN(meta_qn));
  SDFHx1_ASAP7_75t_R \u_ctl_in_crossing.u_wr_gray_sync.q[0] (.CLK(core_clk), .D(meta_qn), .SE(scan_en),
    .SI(meta_qn), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R \u_ctl_out_crossing.memory[0][0] (.CLK(core_clk), .D(scan_out[1]), .SE(scan_en),
    .SI(scan_in[1]), .QN(scan_out[1]));

  // pcs_clk chain: the write pointer that crosses, and a FIFO word
  SDFHx1_ASAP7_75t_R \u_ctl_in_crossing.wr_gray[0] (.CLK(pcs_clk), .D(wr_gray_qn), .SE(scan_en),
    .SI(scan_in[8]), .QN(wr_gray_qn));
  SDFHx1_ASAP7_75t_R \u_ctl_in_crossing.memory[0][0] (.CLK(pcs_clk), .D(scan_out[8]), .SE(scan_en),
    .SI(wr_gray_qn), .QN(scan_out[8]));
endmodule
