// ============================================================================
// host_axi_master.sv    Host AXI4 master channel logic
// ============================================================================

module host_axi_master (
  input  logic          clk,
  input  logic          host_rst_n,
  input  logic          scan_en,

  // context base address (control domain register)
  input  logic [63:7]   cfg_ctx_base,

  // write address
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [4:0]    m_axi_awid,
  output logic [63:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic [1:0]    m_axi_awburst,
  output logic [3:0]    m_axi_awcache,
  output logic [2:0]    m_axi_awprot,

  // write data
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  output logic [511:0]  m_axi_wdata,
  output logic [63:0]   m_axi_wstrb,
  output logic          m_axi_wlast,

  // write response
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,
  input  logic [4:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,

  // read address
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [4:0]    m_axi_arid,
  output logic [63:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic [3:0]    m_axi_arcache,
  output logic [2:0]    m_axi_arprot,

  // read data
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [4:0]    m_axi_rid,
  input  logic [511:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,

  // fetch tracker
  input  logic          ar_valid,
  input  logic [4:0]    ar_id,
  input  logic [23:0]   ar_conn,
  output logic          ar_take,
  output logic          r_valid,
  output logic [4:0]    r_id,
  output logic          r_error,
  output logic [511:0]  fill_data,

  // write-back unit
  input  logic          aw_valid,
  input  logic [2:0]    aw_id,
  input  logic [23:0]   aw_conn,
  output logic          aw_take,
  output logic [15:0]   w_row,
  input  logic [511:0]  w_data,
  output logic          w_done,
  output logic          b_valid,
  output logic [2:0]    b_id,
  output logic          b_error
);

  // --------------------------------------------------------------------------
  // Fixed attributes
  // --------------------------------------------------------------------------

  assign m_axi_arlen   = 8'd0;
  assign m_axi_arsize  = 3'b110;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'b000;
  assign m_axi_awlen   = 8'd1;
  assign m_axi_awsize  = 3'b110;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot  = 3'b000;
  assign m_axi_wstrb   = '1;

  logic running;

  always_ff @(posedge clk) begin
    if (!host_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Read address
  // --------------------------------------------------------------------------

  // The address leaves a register with a skid entry behind it, so that
  // m_axi_arready reaches only these registers and never the tracker.
  logic        skid_valid;
  logic [4:0]  skid_id;
  logic [63:0] skid_address;
  logic [63:0] ar_address;
  logic        ar_free;

  assign ar_address = {cfg_ctx_base + 57'(ar_conn), ar_id[0], 6'd0};
  assign ar_take    = ar_valid && !skid_valid;
  assign ar_free    = !m_axi_arvalid || m_axi_arready;

  always_ff @(posedge clk) begin
    if (!host_rst_n) begin
      m_axi_arvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (ar_free) begin
      m_axi_arvalid <= skid_valid || ar_take;
      skid_valid    <= 1'b0;
    end else if (ar_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_free) begin
      m_axi_arid   <= skid_valid ? skid_id : ar_id;
      m_axi_araddr <= skid_valid ? skid_address : ar_address;
    end
    if (!ar_free && ar_take) begin
      skid_id      <= ar_id;
      skid_address <= ar_address;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic r_accept;
  logic r_clk;

  assign m_axi_rready = running;
  assign r_accept     = m_axi_rvalid && m_axi_rready;

  always_ff @(posedge clk) begin
    if (!host_rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= r_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (r_accept) begin
      r_id    <= m_axi_rid;
      r_error <= m_axi_rresp != 2'b00;
    end
  end

  // Gated beat register and fill register
  logic [511:0] beat_data;
  logic         fill_clk;

  clock_gate r_gate (
    .clk         (clk),
    .enable      (r_accept),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    beat_data <= m_axi_rdata;
  end

  clock_gate fill_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= beat_data;
  end

  // --------------------------------------------------------------------------
  // Write address and data
  // --------------------------------------------------------------------------

  logic w_active;

  assign aw_take     = aw_valid && !m_axi_awvalid && !w_active;
  assign m_axi_wdata = w_data;

  // The end of a burst reaches the write-back unit a cycle after the last
  // beat, so m_axi_wready stops at these registers. B cannot overtake it.
  always_ff @(posedge clk) begin
    if (!host_rst_n) begin
      w_done <= 1'b0;
    end else begin
      w_done <= m_axi_wvalid && m_axi_wready && m_axi_wlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!host_rst_n) begin
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid  <= 1'b0;
      m_axi_wlast   <= 1'b0;
      w_active      <= 1'b0;
    end else begin
      if (aw_take) begin
        m_axi_awvalid <= 1'b1;
        w_active      <= 1'b1;
      end else if (m_axi_awvalid && m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
        m_axi_wvalid  <= 1'b1;
        m_axi_wlast   <= 1'b0;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        m_axi_wlast <= 1'b1;
        if (m_axi_wlast) begin
          m_axi_wvalid <= 1'b0;
          m_axi_wlast  <= 1'b0;
          w_active     <= 1'b0;
        end
      end
    end
  end

  // Row select copies
  // Each copy of WLAST selects the row for 32 bits of WDATA, because one
  // register driving all 512 bits missed the output budget at SS by 23 ps
  // in run pass-2. Every copy toggles from its own output, so synthesis
  // cannot merge them.
  logic [15:0] w_row_copy;

  always_ff @(posedge clk) begin
    if (!host_rst_n) begin
      w_row_copy <= '0;
    end else begin
      if (!aw_take && m_axi_awvalid && m_axi_awready) begin
        w_row_copy <= '0;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        w_row_copy <= ~w_row_copy;
      end
    end
  end

  assign w_row = w_row_copy;

  always_ff @(posedge clk) begin
    if (aw_take) begin
      m_axi_awid   <= {2'b00, aw_id};
      m_axi_awaddr <= {cfg_ctx_base + 57'(aw_conn), 7'd0};
    end
  end

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------

  assign m_axi_bready = running;

  always_ff @(posedge clk) begin
    if (!host_rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= m_axi_bvalid && m_axi_bready && m_axi_bid[4:3] == 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_bvalid && m_axi_bready) begin
      b_id    <= m_axi_bid[2:0];
      b_error <= m_axi_bresp != 2'b00;
    end
  end

endmodule
