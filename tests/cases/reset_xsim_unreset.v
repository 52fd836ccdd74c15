// ============================================================================
// reset_xsim_unreset.v    Block whose TX acquire response valid has no reset
// ============================================================================

module ctx_cache (
  core_clk, ctl_clk, core_rst_n, host_rst_n, ctl_rst_n,
  sched_hint_ready, parse_hint_ready,
  tx_acq_req_ready, tx_acq_rsp_valid, tx_acq_rel_ready, tx_rd_req_ready, tx_rd_rsp_valid, tx_wr_ready,
  rx_acq_req_ready, rx_acq_rsp_valid, rx_acq_rel_ready, rx_rd_req_ready, rx_rd_rsp_valid, rx_wr_ready,
  m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready,
  s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid
);

  input core_clk;
  input ctl_clk;
  input core_rst_n;
  input host_rst_n;
  input ctl_rst_n;
  output sched_hint_ready;
  output parse_hint_ready;
  output tx_acq_req_ready;
  output tx_acq_rsp_valid;
  output tx_acq_rel_ready;
  output tx_rd_req_ready;
  output tx_rd_rsp_valid;
  output tx_wr_ready;
  output rx_acq_req_ready;
  output rx_acq_rsp_valid;
  output rx_acq_rel_ready;
  output rx_rd_req_ready;
  output rx_rd_rsp_valid;
  output rx_wr_ready;
  output m_axi_awvalid;
  output m_axi_wvalid;
  output m_axi_bready;
  output m_axi_arvalid;
  output m_axi_rready;
  output s_axil_awready;
  output s_axil_wready;
  output s_axil_bvalid;
  output s_axil_arready;
  output s_axil_rvalid;

  reg core_ready;
  reg control_ready;
  reg pending;

  // Ready registers
  always @(posedge core_clk) core_ready <= core_rst_n & host_rst_n;
  always @(posedge ctl_clk) control_ready <= ctl_rst_n;

  // Planted fault: toggles from its unknown start
  always @(posedge core_clk) pending <= ~pending;

  assign sched_hint_ready = core_ready;
  assign parse_hint_ready = core_ready;
  assign tx_acq_req_ready = core_ready;
  assign tx_acq_rsp_valid = pending;
  assign tx_acq_rel_ready = core_ready;
  assign tx_rd_req_ready = core_ready;
  assign tx_rd_rsp_valid = 1'b0;
  assign tx_wr_ready = core_ready;
  assign rx_acq_req_ready = core_ready;
  assign rx_acq_rsp_valid = 1'b0;
  assign rx_acq_rel_ready = core_ready;
  assign rx_rd_req_ready = core_ready;
  assign rx_rd_rsp_valid = 1'b0;
  assign rx_wr_ready = core_ready;
  assign m_axi_awvalid = 1'b0;
  assign m_axi_wvalid = 1'b0;
  assign m_axi_bready = core_ready;
  assign m_axi_arvalid = 1'b0;
  assign m_axi_rready = core_ready;
  assign s_axil_awready = control_ready;
  assign s_axil_wready = control_ready;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_arready = control_ready;
  assign s_axil_rvalid = 1'b0;

endmodule
