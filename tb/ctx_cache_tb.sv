// ============================================================================
// ctx_cache_tb.sv    Self-checking top-level testbench of ctx_cache
// ============================================================================

`timescale 1ns/1ps

module ctx_cache_tb;

  import ctx_cache_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and scan
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         ctl_clk    = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctl_rst_n  = 1'b0;
  logic         host_rst_n = 1'b0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;

  // ==========================================================================
  // Block ports
  // ==========================================================================

  logic         sched_hint_valid;
  logic         sched_hint_ready;
  logic [23:0]  sched_hint_conn_id;
  logic         parse_hint_valid;
  logic         parse_hint_ready;
  logic [23:0]  parse_hint_conn_id;

  logic         tx_acq_req_valid;
  logic         tx_acq_req_ready;
  logic [23:0]  tx_acq_req_conn_id;
  logic         tx_acq_rsp_valid;
  logic         tx_acq_rsp_ready;
  logic [23:0]  tx_acq_rsp_conn_id;
  logic [8:0]   tx_acq_rsp_handle;
  logic         tx_acq_rsp_error;
  logic         tx_acq_rel_valid;
  logic         tx_acq_rel_ready;
  logic [8:0]   tx_acq_rel_handle;
  logic         tx_rd_req_valid;
  logic         tx_rd_req_ready;
  logic [8:0]   tx_rd_req_handle;
  logic         tx_rd_rsp_valid;
  logic         tx_rd_rsp_ready;
  logic         tx_rd_rsp_row;
  logic [511:0] tx_rd_rsp_data;
  logic         tx_wr_valid;
  logic         tx_wr_ready;
  logic [8:0]   tx_wr_handle;
  logic         tx_wr_row;
  logic [511:0] tx_wr_data;

  logic         rx_acq_req_valid;
  logic         rx_acq_req_ready;
  logic [23:0]  rx_acq_req_conn_id;
  logic         rx_acq_rsp_valid;
  logic         rx_acq_rsp_ready;
  logic [23:0]  rx_acq_rsp_conn_id;
  logic [8:0]   rx_acq_rsp_handle;
  logic         rx_acq_rsp_error;
  logic         rx_acq_rel_valid;
  logic         rx_acq_rel_ready;
  logic [8:0]   rx_acq_rel_handle;
  logic         rx_rd_req_valid;
  logic         rx_rd_req_ready;
  logic [8:0]   rx_rd_req_handle;
  logic         rx_rd_rsp_valid;
  logic         rx_rd_rsp_ready;
  logic         rx_rd_rsp_row;
  logic [511:0] rx_rd_rsp_data;
  logic         rx_wr_valid;
  logic         rx_wr_ready;
  logic [8:0]   rx_wr_handle;
  logic         rx_wr_row;
  logic [511:0] rx_wr_data;

  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [4:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [4:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [4:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [4:0]   m_axi_rid;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  // ==========================================================================
  // Block and bench units
  // ==========================================================================

  logic core_reset;
  assign core_reset = !core_rst_n || !host_rst_n;

  ctx_cache dut (.*);

  engine_agent #(.ENGINE(ENGINE_TX)) tx_agent (
    .clk             (core_clk),
    .core_reset      (core_reset),
    .acq_req_valid   (tx_acq_req_valid),
    .acq_req_ready   (tx_acq_req_ready),
    .acq_req_conn_id (tx_acq_req_conn_id),
    .acq_rsp_valid   (tx_acq_rsp_valid),
    .acq_rsp_ready   (tx_acq_rsp_ready),
    .acq_rsp_conn_id (tx_acq_rsp_conn_id),
    .acq_rsp_handle  (tx_acq_rsp_handle),
    .acq_rsp_error   (tx_acq_rsp_error),
    .acq_rel_valid   (tx_acq_rel_valid),
    .acq_rel_ready   (tx_acq_rel_ready),
    .acq_rel_handle  (tx_acq_rel_handle),
    .rd_req_valid    (tx_rd_req_valid),
    .rd_req_ready    (tx_rd_req_ready),
    .rd_req_handle   (tx_rd_req_handle),
    .rd_rsp_valid    (tx_rd_rsp_valid),
    .rd_rsp_ready    (tx_rd_rsp_ready),
    .rd_rsp_row      (tx_rd_rsp_row),
    .rd_rsp_data     (tx_rd_rsp_data),
    .wr_valid        (tx_wr_valid),
    .wr_ready        (tx_wr_ready),
    .wr_handle       (tx_wr_handle),
    .wr_row          (tx_wr_row),
    .wr_data         (tx_wr_data)
  );

  engine_agent #(.ENGINE(ENGINE_RX)) rx_agent (
    .clk             (core_clk),
    .core_reset      (core_reset),
    .acq_req_valid   (rx_acq_req_valid),
    .acq_req_ready   (rx_acq_req_ready),
    .acq_req_conn_id (rx_acq_req_conn_id),
    .acq_rsp_valid   (rx_acq_rsp_valid),
    .acq_rsp_ready   (rx_acq_rsp_ready),
    .acq_rsp_conn_id (rx_acq_rsp_conn_id),
    .acq_rsp_handle  (rx_acq_rsp_handle),
    .acq_rsp_error   (rx_acq_rsp_error),
    .acq_rel_valid   (rx_acq_rel_valid),
    .acq_rel_ready   (rx_acq_rel_ready),
    .acq_rel_handle  (rx_acq_rel_handle),
    .rd_req_valid    (rx_rd_req_valid),
    .rd_req_ready    (rx_rd_req_ready),
    .rd_req_handle   (rx_rd_req_handle),
    .rd_rsp_valid    (rx_rd_rsp_valid),
    .rd_rsp_ready    (rx_rd_rsp_ready),
    .rd_rsp_row      (rx_rd_rsp_row),
    .rd_rsp_data     (rx_rd_rsp_data),
    .wr_valid        (rx_wr_valid),
    .wr_ready        (rx_wr_ready),
    .wr_handle       (rx_wr_handle),
    .wr_row          (rx_wr_row),
    .wr_data         (rx_wr_data)
  );

  hint_driver #(.SEED(64'h5C4E_D000_0000_0001)) sched_hints (
    .clk        (core_clk),
    .core_reset (core_reset),
    .valid      (sched_hint_valid),
    .ready      (sched_hint_ready),
    .conn_id    (sched_hint_conn_id)
  );

  hint_driver #(.SEED(64'h9A25_E000_0000_0002)) parse_hints (
    .clk        (core_clk),
    .core_reset (core_reset),
    .valid      (parse_hint_valid),
    .ready      (parse_hint_ready),
    .conn_id    (parse_hint_conn_id)
  );

  host_memory host (
    .clk        (core_clk),
    .host_rst_n (host_rst_n),
    .core_rst_n (core_rst_n),
    .awvalid    (m_axi_awvalid),
    .awready    (m_axi_awready),
    .awid       (m_axi_awid),
    .awaddr     (m_axi_awaddr),
    .awlen      (m_axi_awlen),
    .awsize     (m_axi_awsize),
    .awburst    (m_axi_awburst),
    .awcache    (m_axi_awcache),
    .awprot     (m_axi_awprot),
    .wvalid     (m_axi_wvalid),
    .wready     (m_axi_wready),
    .wdata      (m_axi_wdata),
    .wstrb      (m_axi_wstrb),
    .wlast      (m_axi_wlast),
    .bvalid     (m_axi_bvalid),
    .bready     (m_axi_bready),
    .bid        (m_axi_bid),
    .bresp      (m_axi_bresp),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .arid       (m_axi_arid),
    .araddr     (m_axi_araddr),
    .arlen      (m_axi_arlen),
    .arsize     (m_axi_arsize),
    .arburst    (m_axi_arburst),
    .arcache    (m_axi_arcache),
    .arprot     (m_axi_arprot),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready),
    .rid        (m_axi_rid),
    .rdata      (m_axi_rdata),
    .rresp      (m_axi_rresp),
    .rlast      (m_axi_rlast)
  );

  register_master regs (
    .clk       (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .awaddr    (s_axil_awaddr),
    .awprot    (s_axil_awprot),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .bresp     (s_axil_bresp),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .araddr    (s_axil_araddr),
    .arprot    (s_axil_arprot),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp)
  );

  scoreboard board (.*);

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  real period_ns = 1.25;

  // Both clocks come from one process so that every second core edge is a
  // control edge in the same time step
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      ctl_clk  = !ctl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Run state
  // ==========================================================================

  localparam int WATCHDOG_CYCLES = 80000;

  string       test_name    = "basic";
  int          seed         = 1;
  int unsigned serial       = 1000000;
  int          fresh_index  = 0;
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  task automatic fail(string message);
    $display("BENCH FAIL %s, cycle %0d: %s", test_name, cycle, message);
    $finish;
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail("watchdog: the run did not finish");
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_ctl_edge();
    @(posedge ctl_clk);
    @(negedge core_clk);
  endtask

  task automatic wait_quiet(int timeout = 20000);
    int waited = 0;
    while (!(tx_agent.quiet() && rx_agent.quiet() && sched_hints.quiet() &&
             parse_hints.quiet() && board.quiet())) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout)
        fail($sformatf("requests still open after %0d cycles (TX %0d acquires %0d reads, RX %0d acquires %0d reads)",
                       timeout, tx_agent.acquires_open.size(), tx_agent.reads_open.size(),
                       rx_agent.acquires_open.size(), rx_agent.reads_open.size()));
    end
  endtask

  task automatic wait_host_idle(int timeout = 20000);
    int waited = 0;
    while (!host.idle() || host.reads_open != 0 || host.writes_open != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout) fail("host transfers still open");
    end
  endtask

  // ==========================================================================
  // Connections and data
  // ==========================================================================

  function automatic logic [23:0] fresh_conn(int set);
    fresh_index++;
    return conn_in_set(set, fresh_index);
  endfunction

  function automatic logic [511:0] new_update(int engine, logic [23:0] conn, bit row);
    serial++;
    return update_pattern(engine, conn, row, serial);
  endfunction

  function automatic logic [63:0] address_of(logic [23:0] conn, bit row);
    return row_address(board.base, conn, row);
  endfunction

  function automatic void set_base(logic [63:0] base);
    host.base  = base;
    board.base = base;
  endfunction

  function automatic void inject_read_error(logic [23:0] conn, bit row);
    host.read_error[address_of(conn, row)] = 1;
    board.read_error[conn] = 1;
  endfunction

  function automatic void inject_write_error(logic [23:0] conn);
    host.write_error[address_of(conn, 0)] = 1;
  endfunction

  // ==========================================================================
  // Host addresses
  // ==========================================================================

  // While `watch_host` is set, every AW and AR address must be listed. It is
  // checked at the falling edge before the transfer completes, so that a
  // wrong address is named here before host memory refuses it.
  bit          watch_host = 0;
  logic [63:0] aw_expected[$];
  logic [63:0] ar_expected[$];
  int          aw_watched = 0;
  int          ar_watched = 0;

  function automatic bit listed(logic [63:0] address, logic [63:0] addresses[$]);
    foreach (addresses[i]) if (addresses[i] == address) return 1;
    return 0;
  endfunction

  always @(negedge core_clk) begin
    if (watch_host && m_axi_awvalid && m_axi_awready) begin
      if (!listed(m_axi_awaddr, aw_expected))
        fail($sformatf("write-back sent with AWADDR %h, expected %h", m_axi_awaddr,
                       aw_expected.size() > 0 ? aw_expected[0] : 64'h0));
      aw_watched++;
    end
    if (watch_host && m_axi_arvalid && m_axi_arready) begin
      if (!listed(m_axi_araddr, ar_expected))
        fail($sformatf("fetch sent with ARADDR %h, expected one of %p", m_axi_araddr,
                       ar_expected));
      ar_watched++;
    end
  end

  // ==========================================================================
  // Engine access
  // ==========================================================================

  function automatic void acquire(int engine, logic [23:0] conn);
    if (engine == ENGINE_TX) tx_agent.acquire(conn);
    else rx_agent.acquire(conn);
  endfunction

  function automatic void release_handle(int engine, logic [8:0] handle);
    if (engine == ENGINE_TX) tx_agent.release_handle(handle);
    else rx_agent.release_handle(handle);
  endfunction

  function automatic void read(int engine, logic [8:0] handle);
    if (engine == ENGINE_TX) tx_agent.read(handle);
    else rx_agent.read(handle);
  endfunction

  function automatic void write_row(int engine, logic [8:0] handle, bit row,
                                    logic [511:0] data);
    if (engine == ENGINE_TX) tx_agent.write(handle, row, data);
    else rx_agent.write(handle, row, data);
  endfunction

  function automatic void hint(int source, logic [23:0] conn);
    if (source == 0) sched_hints.hint(conn);
    else parse_hints.hint(conn);
  endfunction

  // Finds and removes the answer for one connection, if it has come
  function automatic bit take_answer(int engine, logic [23:0] conn,
                                     output acquire_result_t result);
    if (engine == ENGINE_TX) begin
      foreach (tx_agent.acquire_log[i]) begin
        if (tx_agent.acquire_log[i].conn == conn) begin
          result = tx_agent.acquire_log[i];
          tx_agent.acquire_log.delete(i);
          return 1;
        end
      end
    end else begin
      foreach (rx_agent.acquire_log[i]) begin
        if (rx_agent.acquire_log[i].conn == conn) begin
          result = rx_agent.acquire_log[i];
          rx_agent.acquire_log.delete(i);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic bit has_answer(int engine, logic [23:0] conn);
    if (engine == ENGINE_TX) begin
      foreach (tx_agent.acquire_log[i]) if (tx_agent.acquire_log[i].conn == conn) return 1;
    end else begin
      foreach (rx_agent.acquire_log[i]) if (rx_agent.acquire_log[i].conn == conn) return 1;
    end
    return 0;
  endfunction

  task automatic wait_answer(int engine, logic [23:0] conn, output acquire_result_t result,
                             input int timeout = 5000);
    int waited = 0;
    while (!take_answer(engine, conn, result)) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout)
        fail($sformatf("%s acquire of connection %h not answered in %0d cycles",
                       engine == ENGINE_TX ? "TX" : "RX", conn, timeout));
    end
  endtask

  task automatic acquire_wait(int engine, logic [23:0] conn, output logic [8:0] handle,
                              input bit expect_error = 0, input int timeout = 5000);
    acquire_result_t result;
    acquire(engine, conn);
    wait_answer(engine, conn, result, timeout);
    if (result.error != expect_error)
      fail($sformatf("acquire of connection %h answered with error %0d, expected %0d", conn,
                     result.error, expect_error));
    handle = result.handle;
  endtask

  task automatic expect_no_answer(int engine, logic [23:0] conn, int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      if (has_answer(engine, conn))
        fail($sformatf("acquire of connection %h answered while it must wait", conn));
    end
  endtask

  task automatic wait_read(int engine, output read_result_t result, input int timeout = 5000);
    int waited = 0;
    while ((engine == ENGINE_TX ? tx_agent.read_log.size() : rx_agent.read_log.size()) == 0)
    begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout)
        fail($sformatf("%s read not answered in %0d cycles", engine == ENGINE_TX ? "TX" : "RX",
                       timeout));
    end
    if (engine == ENGINE_TX) result = tx_agent.read_log.pop_front();
    else result = rx_agent.read_log.pop_front();
  endtask

  task automatic read_expect(int engine, logic [8:0] handle, logic [511:0] row0,
                             logic [511:0] row1, input string what = "read");
    read_result_t result;
    read(engine, handle);
    wait_read(engine, result);
    if (result.row0 != row0)
      fail($sformatf("%s: row 0 of handle %h is %h, expected %h", what, handle,
                     result.row0[511:416], row0[511:416]));
    if (result.row1 != row1)
      fail($sformatf("%s: row 1 of handle %h is %h, expected %h", what, handle,
                     result.row1[511:416], row1[511:416]));
  endtask

  task automatic read_drop(int engine, logic [8:0] handle);
    read_result_t result;
    read(engine, handle);
    wait_read(engine, result);
  endtask

  function automatic logic [511:0] host_row(logic [23:0] conn, bit row);
    return host.peek(address_of(conn, row));
  endfunction

  function automatic void clear_logs();
    tx_agent.acquire_log.delete();
    rx_agent.acquire_log.delete();
    tx_agent.read_log.delete();
    rx_agent.read_log.delete();
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic wait_register(output register_result_t result, input int timeout = 4000);
    int waited = 0;
    while (regs.results.size() == 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout) fail("register access not answered");
    end
    result = regs.results.pop_front();
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data,
                           input logic [1:0] expect_resp = RESP_OKAY, input int order = 0,
                           input logic [3:0] strobe = 4'hF);
    register_result_t result;
    regs.push(1, address, data, order, strobe);
    wait_register(result);
    if (result.aborted) fail($sformatf("register write of %h aborted", address));
    if (result.resp != expect_resp)
      fail($sformatf("register write of %h answered %0d, expected %0d", address, result.resp,
                     expect_resp));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expect_resp = RESP_OKAY);
    register_result_t result;
    regs.push(0, address, '0, 0);
    wait_register(result);
    if (result.aborted) fail($sformatf("register read of %h aborted", address));
    if (result.resp != expect_resp)
      fail($sformatf("register read of %h answered %0d, expected %0d", address, result.resp,
                     expect_resp));
    data = result.data;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h %s reads %h, expected %h (mask %h)", address, what, data,
                     value, mask));
  endtask

  task automatic program_base(logic [63:0] base);
    reg_write(REG_CTX_BASE_LO, base[31:0]);
    reg_write(REG_CTX_BASE_HI, base[63:32]);
    set_base(base);
  endtask

  task automatic expect_status_idle(int failed_entries = 0);
    logic [31:0] status;
    int          waited = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[5:0] == 6'd0 && status[11:8] == 4'(failed_entries) && !status[16]) break;
      waited++;
      if (waited > 200)
        fail($sformatf("STATUS stays %h on an idle block (%0d failed entries)", status,
                       failed_entries));
    end
  endtask

  // Counters that must agree with the ports when no reset or clear came
  task automatic expect_counts_match();
    logic [31:0] claims;
    logic [31:0] drops;
    logic [31:0] writebacks;
    logic [31:0] hits;
    logic [31:0] misses;
    reg_read(REG_STAT_HINT_CLAIM, claims);
    reg_read(REG_STAT_HINT_DROP, drops);
    reg_read(REG_STAT_WRITEBACK, writebacks);
    reg_read(REG_STAT_ACQ_HIT, hits);
    reg_read(REG_STAT_ACQ_MISS, misses);
    if (claims + drops != 32'(sched_hints.accepted + parse_hints.accepted))
      fail($sformatf("%0d hints claimed and %0d dropped, but %0d were accepted", claims, drops,
                     sched_hints.accepted + parse_hints.accepted));
    if (writebacks != 32'(host.aw_count))
      fail($sformatf("STAT_WRITEBACK is %0d after %0d write addresses", writebacks,
                     host.aw_count));
    if (hits + misses > 32'(board.acquire_answers))
      fail($sformatf("%0d hits and %0d misses counted for %0d answers", hits, misses,
                     board.acquire_answers));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is sampled low at exactly `count` edges of its own clock
  task automatic pulse_core_reset(int count = 8);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (count) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_host_reset(int count = 8);
    @(negedge core_clk);
    host_rst_n = 1'b0;
    repeat (count) @(negedge core_clk);
    host_rst_n = 1'b1;
  endtask

  task automatic pulse_ctl_reset(int count = 4);
    int seen = 0;
    @(negedge core_clk);
    ctl_rst_n = 1'b0;
    while (seen < count) begin
      @(negedge core_clk);
      if (ctl_clk) seen++;
    end
    ctl_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    host_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    host_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // ==========================================================================
  // Slot helpers
  // ==========================================================================

  // Fills `count` ways of a set with fresh connections that the engine holds
  task automatic fill_set(int engine, int set, int count, ref logic [23:0] conns[$],
                          ref logic [8:0] handles[$]);
    logic [8:0]  handle;
    logic [23:0] conn;
    for (int i = 0; i < count; i++) begin
      conn = fresh_conn(set);
      acquire_wait(engine, conn, handle);
      conns.push_back(conn);
      handles.push_back(handle);
    end
  endtask

  task automatic release_all(int engine, ref logic [8:0] handles[$]);
    foreach (handles[i]) release_handle(engine, handles[i]);
    handles.delete();
  endtask

  // Makes a connection dirty and leaves it the only victim of its set. The
  // other three ways stay held by the engine and are added to `keep`.
  task automatic dirty_victim(int engine, int set, output logic [23:0] conn,
                              output logic [511:0] row0, ref logic [8:0] keep[$]);
    logic [23:0] conns[$];
    logic [8:0]  handles[$];
    fill_set(engine, set, WAYS, conns, handles);
    conn = conns[0];
    row0 = new_update(engine, conn, 0);
    write_row(engine, handles[0], 0, row0);
    release_handle(engine, handles[0]);
    for (int i = 1; i < WAYS; i++) keep.push_back(handles[i]);
    wait_cycles(4);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  typedef struct {
    logic [8:0]  handle;
    logic [23:0] conn;
    int          age;
  } held_t;

  typedef struct {
    int acquire_pct;
    int hint_pct;
    int action_pct;
    int write_pct;
    int release_pct;
    int max_held;
    int max_waiting;
    int register_pct;
  } traffic_t;

  held_t       held[2][$];
  logic [23:0] traffic_pool[$];
  logic [11:0] traffic_reads[$];
  int          traffic_errors = 0;

  function automatic traffic_t default_traffic();
    traffic_t traffic;
    traffic.acquire_pct = 30;
    traffic.hint_pct    = 10;
    traffic.action_pct  = 60;
    traffic.write_pct   = 40;
    traffic.release_pct = 25;
    traffic.max_held    = 6;
    traffic.max_waiting  = 4;
    traffic.register_pct = 0;
    return traffic;
  endfunction

  function automatic void build_pool(int first_set, int sets, int per_set);
    traffic_pool.delete();
    for (int s = 0; s < sets; s++) begin
      for (int i = 0; i < per_set; i++) traffic_pool.push_back(fresh_conn((first_set + s) % SETS));
    end
  endfunction

  task automatic collect_answers();
    acquire_result_t result;
    held_t           entry;
    for (int e = 0; e < 2; e++) begin
      while ((e == 0 ? tx_agent.acquire_log.size() : rx_agent.acquire_log.size()) > 0) begin
        result = e == 0 ? tx_agent.acquire_log.pop_front() : rx_agent.acquire_log.pop_front();
        if (result.error) begin
          traffic_errors++;
        end else begin
          entry.handle = result.handle;
          entry.conn   = result.conn;
          entry.age    = 0;
          held[e].push_back(entry);
        end
      end
    end
    tx_agent.read_log.delete();
    rx_agent.read_log.delete();

    while (regs.results.size() > 0 && traffic_reads.size() > 0) begin
      register_result_t register_result = regs.results.pop_front();
      logic [11:0]      address         = traffic_reads.pop_front();
      if (address == REG_ID && !register_result.aborted && register_result.data != ID_VALUE)
        fail($sformatf("ID read %h during traffic", register_result.data));
    end
  endtask

  // TX updates only row 0 and RX only row 1, so every row has one writer and
  // its last value is exact
  task automatic traffic_step(traffic_t traffic, bit acquiring);
    int pick;
    int queued;
    if (core_reset) begin
      held[0].delete();
      held[1].delete();
      return;
    end
    collect_answers();

    for (int e = 0; e < 2; e++) begin
      int waiting = e == 0 ? tx_agent.acquires_waiting() : rx_agent.acquires_waiting();
      queued = e == 0 ? tx_agent.read_queue.size() + tx_agent.write_queue.size()
                      : rx_agent.read_queue.size() + rx_agent.write_queue.size();
      if (acquiring && traffic_pool.size() > 0 && waiting < traffic.max_waiting &&
          held[e].size() < traffic.max_held && random_percent(random_state, traffic.acquire_pct))
        acquire(e, traffic_pool[random_range(random_state, 0, traffic_pool.size() - 1)]);

      foreach (held[e][i]) held[e][i].age++;
      if (held[e].size() == 0 || queued > 3) continue;
      if (!random_percent(random_state, traffic.action_pct) && acquiring) continue;

      pick = random_range(random_state, 0, held[e].size() - 1);
      if (!acquiring || random_percent(random_state, traffic.release_pct) ||
          held[e][pick].age > 200) begin
        release_handle(e, held[e][pick].handle);
        held[e].delete(pick);
      end else if (random_percent(random_state, traffic.write_pct)) begin
        write_row(e, held[e][pick].handle, 1'(e), new_update(e, held[e][pick].conn, 1'(e)));
      end else begin
        read(e, held[e][pick].handle);
      end
    end

    if (acquiring && regs.idle() && traffic_reads.size() == 0 &&
        random_percent(random_state, traffic.register_pct)) begin
      traffic_reads.push_back(random_percent(random_state, 50) ? REG_ID : REG_STATUS);
      regs.push(0, traffic_reads[$], '0, 0);
    end

    if (acquiring && traffic_pool.size() > 0 && random_percent(random_state, traffic.hint_pct))
      hint(random_range(random_state, 0, 1),
           traffic_pool[random_range(random_state, 0, traffic_pool.size() - 1)]);
  endtask

  task automatic random_traffic(int cycles, traffic_t traffic);
    repeat (cycles) begin
      @(negedge core_clk);
      traffic_step(traffic, 1);
    end
  endtask

  task automatic drain_traffic(int timeout = 20000);
    traffic_t traffic = default_traffic();
    int       waited  = 0;
    forever begin
      @(negedge core_clk);
      traffic_step(traffic, 0);
      if (held[0].size() == 0 && held[1].size() == 0 && tx_agent.quiet() && rx_agent.quiet() &&
          sched_hints.quiet() && parse_hints.quiet() && board.quiet() &&
          tx_agent.acquire_log.size() == 0 && rx_agent.acquire_log.size() == 0 &&
          traffic_reads.size() == 0)
        break;
      waited++;
      if (waited > timeout)
        fail($sformatf("traffic does not drain (TX %0d open acquires, RX %0d)",
                       tx_agent.acquires_open.size(), rx_agent.acquires_open.size()));
    end
    wait_quiet();
    if (board.references_held() != 0)
      fail($sformatf("%0d references still counted after draining",
                     board.references_held()));
  endtask

  function automatic void host_random_timing(int ready_pct);
    host.r_delay_min  = 1;
    host.r_delay_max  = 40;
    host.b_delay_min  = 1;
    host.b_delay_max  = 40;
    host.ar_ready_pct = ready_pct;
    host.aw_ready_pct = ready_pct;
    host.w_ready_pct  = ready_pct;
    host.r_valid_pct  = ready_pct;
    host.b_valid_pct  = ready_pct;
  endfunction

  function automatic void host_plain_timing();
    host.r_delay_min  = 2;
    host.r_delay_max  = 24;
    host.b_delay_min  = 2;
    host.b_delay_max  = 24;
    host.ar_ready_pct = 100;
    host.aw_ready_pct = 100;
    host.w_ready_pct  = 100;
    host.r_valid_pct  = 100;
    host.b_valid_pct  = 100;
  endfunction

  // ==========================================================================
  // Run: basic
  // ==========================================================================

  task automatic test_basic();
    logic [23:0]     conn;
    logic [23:0]     other;
    logic [8:0]      handle;
    logic [8:0]      rx_handle;
    logic [511:0]    row0;
    logic [511:0]    row1;
    logic [511:0]    rx_row;
    acquire_result_t result;
    read_result_t    tx_result;
    read_result_t    rx_result;
    int              fetches;
    logic [8:0]      keep[$];
    logic [511:0]    victim_row0;
    logic [23:0]     victim;
    logic [23:0]     claimer;
    int              writebacks;

    program_base(64'h0000_0023_4567_8000);

    // miss, then hit
    conn = fresh_conn(5);
    acquire(ENGINE_TX, conn);
    wait_answer(ENGINE_TX, conn, result);
    if (result.error) fail("first acquire answered with an error");
    handle = result.handle;
    read_expect(ENGINE_TX, handle, host_row(conn, 0), host_row(conn, 1), "first fetch");
    release_handle(ENGINE_TX, handle);
    wait_cycles(8);

    fetches = host.ar_count;
    acquire(ENGINE_TX, conn);
    wait_answer(ENGINE_TX, conn, result);
    if (result.error || result.handle != handle)
      fail($sformatf("hit answered with handle %h error %0d, expected %h", result.handle,
                     result.error, handle));
    if (result.latency > 5) fail($sformatf("hit latency %0d is over 5", result.latency));
    if (host.ar_count != fetches) fail("a hit fetched the context again");
    read(ENGINE_TX, handle);
    wait_read(ENGINE_TX, tx_result);
    if (tx_result.latency > 5)
      fail($sformatf("first row latency %0d is over 5", tx_result.latency));

    // both engines on one slot
    acquire_wait(ENGINE_RX, conn, rx_handle);
    if (rx_handle != handle) fail("the two engines got different handles for one connection");
    row0 = new_update(ENGINE_TX, conn, 0);
    write_row(ENGINE_TX, handle, 0, row0);
    read_expect(ENGINE_TX, handle, row0, host_row(conn, 1), "read after own update");
    row1 = new_update(ENGINE_RX, conn, 1);
    write_row(ENGINE_RX, handle, 1, row1);
    read_expect(ENGINE_RX, handle, row0, row1, "read after both updates");

    // reads of one row by both engines at one edge
    @(negedge core_clk);
    read(ENGINE_TX, handle);
    read(ENGINE_RX, handle);
    wait_read(ENGINE_TX, tx_result);
    wait_read(ENGINE_RX, rx_result);
    if (tx_result.row0 != row0 || rx_result.row0 != row0 || tx_result.row1 != row1 ||
        rx_result.row1 != row1)
      fail("reads of one row by both engines at one edge differ");

    // update and read of one row at one edge, same engine
    @(negedge core_clk);
    row0 = new_update(ENGINE_TX, conn, 0);
    write_row(ENGINE_TX, handle, 0, row0);
    read(ENGINE_TX, handle);
    wait_read(ENGINE_TX, tx_result);
    if (tx_agent.last_read_at >= tx_agent.last_write_at && tx_result.row0 != row0)
      fail("a read taken with or after its own engine's update misses the update");

    // update by TX and read by RX at one edge
    @(negedge core_clk);
    row0 = new_update(ENGINE_TX, conn, 0);
    write_row(ENGINE_TX, handle, 0, row0);
    read(ENGINE_RX, handle);
    wait_read(ENGINE_RX, rx_result);
    if (rx_agent.last_read_at == tx_agent.last_write_at && rx_result.row0 != row0)
      fail("a read taken at the edge of the other engine's update misses the update");

    // updates of a clean row on consecutive edges, with a read beside either
    for (int e = 0; e < 2; e++) begin
      for (int first = 0; first < 2; first++) begin
        logic [511:0] updates[2];
        logic [8:0]   fresh_handle;
        other = fresh_conn(8 + 2 * e + first);
        acquire_wait(e, other, fresh_handle);
        foreach (updates[i]) updates[i] = new_update(e, other, 1'(e));
        @(negedge core_clk);
        write_row(e, fresh_handle, 1'(e), updates[0]);
        if (first == 0) read(e, fresh_handle);
        @(negedge core_clk);
        write_row(e, fresh_handle, 1'(e), updates[1]);
        if (first == 1) read(e, fresh_handle);
        wait_read(e, tx_result);
        wait_cycles(4);
        read_expect(e, fresh_handle, e == 0 ? updates[1] : host_row(other, 0),
                    e == 1 ? updates[1] : host_row(other, 1), "updates on consecutive edges");
        release_handle(e, fresh_handle);
      end
    end

    // updates of one row by both engines at one edge
    @(negedge core_clk);
    row0   = new_update(ENGINE_TX, conn, 0);
    rx_row = new_update(ENGINE_RX, conn, 0);
    write_row(ENGINE_TX, handle, 0, row0);
    write_row(ENGINE_RX, handle, 0, rx_row);
    wait_cycles(12);
    read(ENGINE_TX, handle);
    wait_read(ENGINE_TX, tx_result);
    if (rx_agent.last_write_at == tx_agent.last_write_at && tx_result.row0 != rx_row)
      fail("updates of one row by both engines at one edge: the RX data did not remain");
    release_handle(ENGINE_TX, handle);
    release_handle(ENGINE_RX, rx_handle);

    // rows returned in either order
    for (int row = 0; row < 2; row++) begin
      other = fresh_conn(6 + row);
      host.extra_r_delay[address_of(other, 1'(row))] = 60;
      acquire_wait(ENGINE_RX, other, handle);
      read_expect(ENGINE_RX, handle, host_row(other, 0), host_row(other, 1), "late row");
      release_handle(ENGINE_RX, handle);
    end

    // hints from both sources
    for (int source = 0; source < 2; source++) begin
      other   = fresh_conn(20 + source);
      fetches = host.ar_count;
      hint(source, other);
      for (int waited = 0; host.ar_count < fetches + 2; waited++) begin
        if (waited > 400) fail("a hint for an absent connection was not fetched");
        wait_cycles(1);
      end
      wait_cycles(100);
      fetches = host.ar_count;
      acquire(ENGINE_TX, other);
      wait_answer(ENGINE_TX, other, result);
      if (result.error) fail("acquire after a hint answered with an error");
      if (result.latency > 5) fail($sformatf("hit after a hint took %0d cycles", result.latency));
      if (host.ar_count != fetches) fail("an acquire after a completed hint fetched again");
      read_expect(ENGINE_TX, result.handle, host_row(other, 0), host_row(other, 1), "hinted");
      hint(1 - source, other);
      wait_cycles(60);
      if (host.ar_count != fetches) fail("a hint for a resident connection was fetched");
      release_handle(ENGINE_TX, result.handle);
    end

    // hints are dropped while hint_enable is 0
    reg_write(REG_CONFIG, 32'h0);
    other   = fresh_conn(22);
    fetches = host.ar_count;
    hint(0, other);
    hint(1, other);
    wait_cycles(80);
    if (host.ar_count != fetches) fail("a hint was fetched while hint_enable is 0");
    reg_write(REG_CONFIG, 32'h1);

    // dirty eviction, write-back and refetch
    dirty_victim(ENGINE_TX, 30, victim, victim_row0, keep);
    writebacks = host.aw_count;
    claimer    = fresh_conn(30);
    acquire_wait(ENGINE_RX, claimer, rx_handle);
    for (int waited = 0; host.aw_count == writebacks; waited++) begin
      if (waited > 400) fail("a dirty victim was not written back");
      wait_cycles(1);
    end
    read_expect(ENGINE_RX, rx_handle, host_row(claimer, 0), host_row(claimer, 1), "claimer");
    release_handle(ENGINE_RX, rx_handle);
    release_all(ENGINE_TX, keep);
    wait_cycles(60);
    if (host_row(victim, 0) != victim_row0) fail("host memory lacks the written-back row");
    acquire_wait(ENGINE_TX, victim, handle);
    read_expect(ENGINE_TX, handle, victim_row0, host_row(victim, 1), "refetch");
    release_handle(ENGINE_TX, handle);
    wait_quiet();

    // both engines, or a hint and an acquire, on one absent connection
    for (int pair = 0; pair < 2; pair++) begin
      other   = fresh_conn(31 + pair);
      fetches = host.ar_count;
      @(negedge core_clk);
      acquire(ENGINE_TX, other);
      if (pair == 0) acquire(ENGINE_RX, other);
      else hint(0, other);
      wait_answer(ENGINE_TX, other, result);
      handle = result.handle;
      if (pair == 0) begin
        wait_answer(ENGINE_RX, other, result);
        if (result.handle != handle) fail("acquires of one connection by both engines differ");
        release_handle(ENGINE_RX, handle);
      end
      release_handle(ENGINE_TX, handle);
      wait_quiet();
      if (host.ar_count != fetches + 2) fail("one connection was fetched twice");
    end

    // mixed traffic over six sets
    build_pool(40, 6, 8);
    random_traffic(3000, default_traffic());
    drain_traffic();
    expect_status_idle();
    expect_counts_match();
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after error-free traffic");
  endtask

  // ==========================================================================
  // Run: evict
  // ==========================================================================

  task automatic test_evict();
    logic [8:0]   handles[$];
    logic [8:0]   bank_handles[$];
    logic [23:0]  bank_conns[$];
    int           rx_updates;
    logic [23:0]  victim;
    logic [23:0]  claimer;
    logic [8:0]   handle;
    logic [8:0]   claimer_handle;
    logic [511:0] victim_row0;
    logic [8:0]   keep[$];
    logic [23:0]  cycled[$];
    logic [511:0] rows[$];
    int           writebacks;
    traffic_t     traffic;

    program_base(64'h0000_0100_0000_0000);

    // refetch waits for the write response
    host.b_delay_min = 150;
    host.b_delay_max = 150;
    dirty_victim(ENGINE_TX, 7, victim, victim_row0, keep);
    writebacks = host.aw_count;
    claimer    = fresh_conn(7);
    acquire_wait(ENGINE_RX, claimer, claimer_handle);
    for (int waited = 0; host.aw_count == writebacks; waited++) begin
      if (waited > 400) fail("a dirty victim was not written back");
      wait_cycles(1);
    end
    release_handle(ENGINE_RX, claimer_handle);
    acquire_wait(ENGINE_RX, victim, handle, 0, 2000);
    if (host.b_error_count != 0 || host_row(victim, 0) != victim_row0)
      fail("refetch answered before the write-back reached host memory");
    read_expect(ENGINE_RX, handle, victim_row0, host_row(victim, 1), "refetch after B");
    release_handle(ENGINE_RX, handle);
    release_all(ENGINE_TX, keep);
    host_plain_timing();
    wait_quiet();

    // one set cycled through twelve dirty connections
    for (int i = 0; i < 12; i++) begin
      cycled.push_back(fresh_conn(11));
      acquire_wait(ENGINE_TX, cycled[i], handle);
      rows.push_back(new_update(ENGINE_TX, cycled[i], 0));
      rows.push_back(new_update(ENGINE_TX, cycled[i], 1));
      write_row(ENGINE_TX, handle, 0, rows[2 * i]);
      write_row(ENGINE_TX, handle, 1, rows[2 * i + 1]);
      release_handle(ENGINE_TX, handle);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 12; i++) begin
        acquire_wait(pass == 0 ? ENGINE_RX : ENGINE_TX, cycled[i], handle);
        read_expect(pass == 0 ? ENGINE_RX : ENGINE_TX, handle, rows[2 * i], rows[2 * i + 1],
                    "cycled connection");
        release_handle(pass == 0 ? ENGINE_RX : ENGINE_TX, handle);
      end
    end
    wait_quiet();

    // Updates and reads of both engines meet at one bank. TX keeps the bank
    // full, so RX reads may starve, but RX updates must still get through.
    for (int set = 20; set < 24; set++) fill_set(ENGINE_TX, set, WAYS, bank_conns, handles);
    foreach (bank_conns[i]) acquire_wait(ENGINE_RX, bank_conns[i], handle);
    foreach (handles[i]) if (way_of(handles[i]) == 0) bank_handles.push_back(handles[i]);
    rx_updates = rx_agent.writes_taken;
    for (int step = 0; step < 400; step++) begin
      @(negedge core_clk);
      for (int e = 0; e < 2; e++) begin
        handle = bank_handles[random_range(random_state, 0, bank_handles.size() - 1)];
        if (random_percent(random_state, e == 0 ? 50 : 30))
          write_row(e, handle, 1'(e), new_update(e, board.handle_conn[handle], 1'(e)));
        if (random_percent(random_state, e == 0 ? 25 : 10)) read(e, handle);
      end
      tx_agent.read_log.delete();
      rx_agent.read_log.delete();
    end
    if (rx_agent.writes_taken - rx_updates < 80)
      fail($sformatf("only %0d RX updates taken while TX kept the bank full",
                     rx_agent.writes_taken - rx_updates));
    wait_quiet();
    clear_logs();
    foreach (handles[i]) begin
      read_expect(ENGINE_TX, handles[i], board.current_row(bank_conns[i], 0),
                  board.current_row(bank_conns[i], 1), "after bank conflicts");
      release_handle(ENGINE_TX, handles[i]);
      release_handle(ENGINE_RX, handles[i]);
    end
    handles.delete();
    wait_quiet();

    // heavy eviction traffic with a slow, choppy host and engines
    host_random_timing(70);
    tx_agent.rd_rsp_mode  = 2;
    rx_agent.acq_rsp_mode = 2;
    traffic             = default_traffic();
    traffic.acquire_pct = 40;
    traffic.write_pct   = 60;
    build_pool(60, 4, 12);
    writebacks = board.writebacks_seen;
    random_traffic(7000, traffic);
    drain_traffic();
    tx_agent.rd_rsp_mode  = 0;
    rx_agent.acq_rsp_mode = 0;
    host_plain_timing();
    if (board.writebacks_seen - writebacks < 40)
      fail($sformatf("eviction traffic made only %0d write-backs",
                     board.writebacks_seen - writebacks));
    expect_status_idle();
    expect_counts_match();
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after error-free traffic");
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  task automatic test_errors();
    logic [23:0]  conn;
    logic [23:0]  victim;
    logic [23:0]  claimer;
    logic [8:0]   handle;
    logic [8:0]   claimer_handle;
    logic [511:0] victim_row0;
    logic [8:0]   keep[$];
    logic [23:0]  conns[$];
    logic [8:0]   handles[$];
    logic [31:0]  data;
    int           entry;
    int           fetches;
    acquire_result_t result;

    // fill error on row 0, twice
    conn = fresh_conn(3);
    inject_read_error(conn, 0);
    acquire_wait(ENGINE_TX, conn, handle, 1);
    reg_expect(REG_ERROR, 32'h1, 32'h1, "after a fill error");
    acquire_wait(ENGINE_RX, conn, handle, 1);

    // two acquires joined to a fill that fails late on row 1
    conn = fresh_conn(4);
    inject_read_error(conn, 1);
    host.extra_r_delay[address_of(conn, 1)] = 80;
    acquire(ENGINE_TX, conn);
    wait_cycles(10);
    acquire(ENGINE_RX, conn);
    wait_answer(ENGINE_TX, conn, result);
    if (!result.error || result.handle != '0) fail("waiting acquire of a failed fill has no error");
    wait_answer(ENGINE_RX, conn, result);
    if (!result.error || result.handle != '0) fail("joined acquire of a failed fill has no error");

    // every way free again after error answers
    fill_set(ENGINE_TX, 3, WAYS, conns, handles);
    fill_set(ENGINE_RX, 4, WAYS, conns, handles);
    for (int i = 0; i < WAYS; i++) release_handle(ENGINE_TX, handles[i]);
    for (int i = WAYS; i < 2 * WAYS; i++) release_handle(ENGINE_RX, handles[i]);
    handles.delete();
    conns.delete();
    wait_quiet();

    // write-back error and its failed entry
    dirty_victim(ENGINE_TX, 9, victim, victim_row0, keep);
    inject_write_error(victim);
    claimer = fresh_conn(9);
    acquire_wait(ENGINE_RX, claimer, claimer_handle);
    for (int waited = 0; board.wb_errors_seen == 0; waited++) begin
      if (waited > 600) fail("write-back error response not seen");
      wait_cycles(1);
    end
    wait_cycles(8);
    reg_expect(REG_ERROR, 32'h2, 32'h2, "after a write-back error");
    reg_read(REG_WB_FAILED, data);
    if ($countones(data) != 1 || data[31:8] != '0)
      fail($sformatf("WB_FAILED reads %h with one failed write-back", data));
    entry = 0;
    for (int i = 0; i < 8; i++) if (data[i]) entry = i;
    reg_expect(REG_WB_FAILED_CONN + 12'(4 * entry), {8'h0, victim}, 32'hFFFF_FFFF,
               "connection of the failed entry");
    expect_status_idle(1);

    // failed connection refused and its hints dropped
    acquire_wait(ENGINE_TX, victim, handle, 1);
    fetches = host.ar_count;
    hint(0, victim);
    wait_cycles(60);
    if (host.ar_count != fetches) fail("a hint for a failed write-back was fetched");
    acquire_wait(ENGINE_RX, victim, handle, 1);

    // ERROR is write-one-to-clear
    reg_expect(REG_ERROR, 32'h3, 32'h7, "fill and write-back errors");
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'h3, 32'h7, "after writing 0");
    reg_write(REG_ERROR, 32'h2);
    reg_expect(REG_ERROR, 32'h1, 32'h7, "after clearing writeback_error");

    // entry retired and host copy fetched
    reg_write(REG_WB_CLEAR, 32'(1) << entry);
    reg_expect(REG_WB_FAILED, 32'h0, 32'hFF, "after WB_CLEAR");
    board.clear_wb_failed(victim);
    expect_status_idle();
    release_handle(ENGINE_RX, claimer_handle);
    acquire_wait(ENGINE_TX, victim, handle);
    read_expect(ENGINE_TX, handle, host_row(victim, 0), host_row(victim, 1), "lost update");
    if (host_row(victim, 0) == victim_row0) fail("a failed write-back reached host memory");
    release_handle(ENGINE_TX, handle);
    release_all(ENGINE_TX, keep);
    wait_quiet();

    // release of a slot with a count of zero
    board.release_errors_expected++;
    release_handle(ENGINE_TX, make_handle(0, 100));
    wait_cycles(12);
    if (board.release_errors_seen != 1) fail("the bad release was not taken");
    reg_expect(REG_ERROR, 32'h5, 32'h7, "after a release of a free slot");
    reg_write(REG_ERROR, 32'h7);
    reg_expect(REG_ERROR, 32'h0, 32'h7, "after clearing every flag");
    conn = fresh_conn(100);
    acquire_wait(ENGINE_TX, conn, handle);
    read_expect(ENGINE_TX, handle, host_row(conn, 0), host_row(conn, 1), "after bad release");
    release_handle(ENGINE_TX, handle);

    // mixed traffic with failing fetches in the pool
    build_pool(50, 6, 8);
    for (int i = 0; i < 6; i++) begin
      conn = fresh_conn(50 + i);
      inject_read_error(conn, 1'(i));
      traffic_pool.push_back(conn);
    end
    host_random_timing(80);
    random_traffic(3000, default_traffic());
    drain_traffic();
    host_plain_timing();
    if (traffic_errors == 0) fail("no failing fetch was met in the traffic");
    reg_write(REG_ERROR, 32'h7);
    expect_status_idle();
  endtask

  // ==========================================================================
  // Run: saturate
  // ==========================================================================

  // Serves acquires that wait for slots: every answer is read and released
  task automatic serve_waiting(int engine, ref logic [23:0] waiting[$], input int timeout = 8000);
    acquire_result_t result;
    int              waited = 0;
    while (waiting.size() > 0) begin
      for (int i = waiting.size() - 1; i >= 0; i--) begin
        if (take_answer(engine, waiting[i], result)) begin
          if (result.error) fail($sformatf("acquire of %h answered with an error", waiting[i]));
          read_drop(engine, result.handle);
          release_handle(engine, result.handle);
          waiting.delete(i);
          waited = 0;
        end
      end
      @(negedge core_clk);
      waited++;
      if (waited > timeout)
        fail($sformatf("%0d acquires still wait for a slot", waiting.size()));
    end
  endtask

  task automatic test_saturate();
    logic [23:0]     conn;
    logic [8:0]      handle;
    logic [23:0]     conns[$];
    logic [8:0]      handles[$];
    logic [23:0]     waiting[$];
    logic [23:0]     victims[$];
    logic [511:0]    victim_rows[$];
    logic [8:0]      keep[$];
    logic [8:0]      claimer_handles[$];
    logic [23:0]     claimers[$];
    logic [23:0]     claimer;
    logic [31:0]     status;
    acquire_result_t result;
    int              tx_references;
    int              rx_references;
    int              answered;
    int              fetches;
    int              writebacks;
    int              refused;

    // count saturated at 31
    conn = fresh_conn(12);
    for (int i = 0; i < MAX_COUNT; i++) acquire(ENGINE_TX, conn);
    for (int i = 0; i < MAX_COUNT; i++) begin
      wait_answer(ENGINE_TX, conn, result);
      if (result.error) fail("acquire below the count limit answered with an error");
      if (i == 0) handle = result.handle;
      if (result.handle != handle) fail("acquires of one connection got different handles");
    end
    tx_references = MAX_COUNT;
    rx_references = 0;
    for (int i = 0; i < 6; i++) acquire(ENGINE_TX, conn);
    for (int i = 0; i < 2; i++) acquire(ENGINE_RX, conn);
    wait_cycles(150);
    if (has_answer(ENGINE_TX, conn) || has_answer(ENGINE_RX, conn))
      fail("an acquire passed a count of 31");

    // each release lets exactly one waiting acquire in
    answered = 0;
    while (answered < 8) begin
      release_handle(ENGINE_TX, handle);
      tx_references--;
      for (int waited = 0; !has_answer(ENGINE_TX, conn) && !has_answer(ENGINE_RX, conn);
           waited++) begin
        if (waited > 400) fail("a release did not let a waiting acquire in");
        wait_cycles(1);
      end
      wait_cycles(20);
      if (take_answer(ENGINE_TX, conn, result)) begin
        tx_references++;
        answered++;
      end
      if (take_answer(ENGINE_RX, conn, result)) begin
        rx_references++;
        answered++;
      end
      if (has_answer(ENGINE_TX, conn) || has_answer(ENGINE_RX, conn))
        fail("one release let two waiting acquires pass a count of 31");
    end
    repeat (tx_references) release_handle(ENGINE_TX, handle);
    repeat (rx_references) release_handle(ENGINE_RX, handle);
    wait_quiet();

    // full fetch tracker
    host.hold_r = 1;
    fetches = host.ar_count;
    for (int i = 0; i < 20; i++) begin
      conns.push_back(fresh_conn(60 + i));
      acquire(i % 2, conns[i]);
    end
    wait_cycles(200);
    if (host.reads_open != 32)
      fail($sformatf("%0d reads outstanding with the host holding every beat, expected 32",
                     host.reads_open));
    reg_read(REG_STATUS, status);
    if (status[5:0] != 6'd32)
      fail($sformatf("STATUS shows %0d busy tracker entries, expected 32", status[5:0]));
    host.hold_r = 0;
    for (int i = 0; i < 20; i++) begin
      wait_answer(i % 2, conns[i], result);
      if (result.error) fail("acquire behind a full tracker answered with an error");
      read_expect(i % 2, result.handle, host_row(conns[i], 0), host_row(conns[i], 1), "tracker");
      release_handle(i % 2, result.handle);
    end
    if (host.reads_open_max > 32) fail("more than 32 reads outstanding");
    if (host.ar_count - fetches != 40) fail("twenty misses did not make forty reads");
    conns.delete();
    wait_quiet();

    // full write-back table
    host.hold_b = 1;
    for (int i = 0; i < 9; i++) begin
      victims.push_back('0);
      victim_rows.push_back('0);
      dirty_victim(ENGINE_TX, 70 + i, victims[i], victim_rows[i], keep);
    end
    writebacks = host.aw_count;
    for (int i = 0; i < 8; i++) begin
      claimer = fresh_conn(70 + i);
      acquire_wait(ENGINE_RX, claimer, handle);
      claimers.push_back(claimer);
      claimer_handles.push_back(handle);
    end
    for (int waited = 0; host.aw_count - writebacks < 8; waited++) begin
      if (waited > 600) fail("eight write-backs were not all sent");
      wait_cycles(1);
    end
    claimer = fresh_conn(78);
    acquire(ENGINE_RX, claimer);
    wait_cycles(150);
    if (has_answer(ENGINE_RX, claimer)) fail("a dirty claim passed a full write-back table");
    if (host.writes_open != 8) fail($sformatf("%0d write-backs open, expected 8", host.writes_open));
    reg_read(REG_STATUS, status);
    if (status[11:8] != 4'd8)
      fail($sformatf("STATUS shows %0d busy write-back entries, expected 8", status[11:8]));

    // a clean victim needs no entry
    fill_set(ENGINE_TX, 79, WAYS, conns, handles);
    release_handle(ENGINE_TX, handles[0]);
    conn = fresh_conn(79);
    acquire_wait(ENGINE_RX, conn, handle);
    release_handle(ENGINE_RX, handle);
    for (int i = 1; i < WAYS; i++) release_handle(ENGINE_TX, handles[i]);
    handles.delete();

    // acquires without a victim leave the lookup to hits
    for (int i = 0; i < 8; i++) begin
      waiting.push_back(fresh_conn(70));
      acquire(ENGINE_TX, waiting[i]);
    end
    wait_cycles(60);
    foreach (waiting[i]) if (has_answer(ENGINE_TX, waiting[i])) fail("an acquire found no victim but was answered");
    for (int i = 0; i < 12; i++) begin
      acquire_wait(ENGINE_RX, claimers[0], handle, 0, 100);
      if (handle != claimer_handles[0]) fail("a held connection was answered with another handle");
      release_handle(ENGINE_RX, handle);
      wait_cycles(6);
    end
    release_handle(ENGINE_TX, keep[0]);
    keep.delete(0);
    serve_waiting(ENGINE_TX, waiting);

    host.hold_b = 0;
    wait_answer(ENGINE_RX, claimer, result);
    release_handle(ENGINE_RX, result.handle);
    foreach (claimer_handles[i]) release_handle(ENGINE_RX, claimer_handles[i]);
    release_all(ENGINE_TX, keep);
    wait_quiet();
    foreach (victims[i]) begin
      acquire_wait(ENGINE_TX, victims[i], handle);
      read_expect(ENGINE_TX, handle, victim_rows[i], host_row(victims[i], 1), "write-back table");
      release_handle(ENGINE_TX, handle);
    end
    wait_quiet();

    // all four ways held and more acquires than the replay queue takes
    fill_set(ENGINE_TX, 85, WAYS, conns, handles);
    for (int i = 0; i < 12; i++) begin
      waiting.push_back(fresh_conn(85));
      acquire(ENGINE_TX, waiting[i]);
    end
    wait_cycles(150);
    foreach (waiting[i]) if (has_answer(ENGINE_TX, waiting[i])) fail("an acquire found no victim but was answered");
    refused = tx_agent.releases_taken;
    release_handle(ENGINE_TX, handles[0]);
    wait_cycles(20);
    if (tx_agent.releases_taken == refused)
      fail("a release waited behind blocked acquires");
    serve_waiting(ENGINE_TX, waiting);
    for (int i = 1; i < WAYS; i++) release_handle(ENGINE_TX, handles[i]);
    handles.delete();
    conns.delete();
    wait_quiet();

    // hints wait while acquires fill the lookup
    fill_set(ENGINE_TX, 90, WAYS, conns, handles);
    for (int i = 0; i < WAYS; i++) acquire_wait(ENGINE_RX, conns[i], handle);
    refused = 0;
    for (int step = 0; step < 300; step++) begin
      @(negedge core_clk);
      collect_answers();
      for (int e = 0; e < 2; e++) begin
        while ((e == 0 ? tx_agent.acquire_queue.size() : rx_agent.acquire_queue.size()) < 4)
          acquire(e, conns[random_range(random_state, 0, WAYS - 1)]);
        foreach (held[e][i]) release_handle(e, held[e][i].handle);
        held[e].delete();
      end
      if (step == 50) for (int i = 0; i < 12; i++) hint(0, fresh_conn(91 + i));
      if (step > 50 && sched_hint_valid && !sched_hint_ready) refused++;
    end
    if (refused == 0) fail("the hint queue never filled while acquires took every lookup");
    tx_agent.acquire_queue.delete();
    rx_agent.acquire_queue.delete();
    foreach (handles[i]) release_handle(ENGINE_RX, handles[i]);
    release_all(ENGINE_TX, handles);
    drain_traffic();
    expect_status_idle();

    sweep_every_slot();
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after the saturation runs");
    expect_status_idle();
  endtask

  // Waits until an engine has `count` answers and checks each against the
  // handle expected for its connection
  task automatic collect_slot_answers(int engine, int count, ref logic [8:0] handle_of[logic [23:0]],
                                      input bit learn);
    acquire_result_t result;
    int              waited = 0;
    while ((engine == ENGINE_TX ? tx_agent.acquire_log.size() : rx_agent.acquire_log.size()) <
           count) begin
      @(negedge core_clk);
      waited++;
      if (waited > 40 * count + 2000)
        fail($sformatf("%s has %0d of %0d answers", engine == ENGINE_TX ? "TX" : "RX",
                       engine == ENGINE_TX ? tx_agent.acquire_log.size()
                                           : rx_agent.acquire_log.size(), count));
    end
    repeat (count) begin
      result = engine == ENGINE_TX ? tx_agent.acquire_log.pop_front()
                                   : rx_agent.acquire_log.pop_front();
      if (result.error) fail($sformatf("acquire of %h answered with an error", result.conn));
      if (learn) handle_of[result.conn] = result.handle;
      else if (handle_of[result.conn] != result.handle)
        fail($sformatf("connection %h moved from handle %h to %h while held", result.conn,
                       handle_of[result.conn], result.handle));
    end
  endtask

  // Every slot is claimed, counted up to 31 and down again, made dirty or
  // left clean, and evicted
  task automatic sweep_every_slot();
    logic [23:0] slot_conn[SLOTS];
    bit          slot_seen[SLOTS];
    logic [8:0]  handle_of[logic [23:0]];
    logic [23:0] conn;
    logic [8:0]  handle;
    int          fetches;
    int          writebacks;
    acquire_result_t result;

    for (int h = 0; h < SLOTS; h++) slot_seen[h] = 0;
    for (int set = 0; set < SETS; set++) begin
      for (int i = 0; i < WAYS; i++) acquire(ENGINE_TX, fresh_conn(set));
    end
    collect_slot_answers(ENGINE_TX, SLOTS, handle_of, 1);
    foreach (handle_of[c]) begin
      if (slot_seen[handle_of[c]]) fail($sformatf("handle %h given to two connections", handle_of[c]));
      slot_seen[handle_of[c]] = 1;
      slot_conn[handle_of[c]] = c;
    end

    // both engines take every count up to 31
    for (int round = 0; round < 15; round++) begin
      for (int h = 0; h < SLOTS; h++) begin
        acquire(ENGINE_TX, slot_conn[h]);
        acquire(ENGINE_RX, slot_conn[h]);
      end
    end
    collect_slot_answers(ENGINE_TX, 15 * SLOTS, handle_of, 0);
    collect_slot_answers(ENGINE_RX, 15 * SLOTS, handle_of, 0);

    // one more acquire of a full slot waits for a release
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) acquire(ENGINE_TX, slot_conn[make_handle(way, set)]);
      wait_cycles(12);
      if (tx_agent.acquire_log.size() != 0) fail($sformatf("an acquire passed a count of 31 in set %0d", set));
      for (int way = 0; way < WAYS; way++) release_handle(ENGINE_TX, make_handle(way, set));
      collect_slot_answers(ENGINE_TX, WAYS, handle_of, 0);
    end

    // ways 0 and 2 dirty, ways 1 and 3 clean
    for (int h = 0; h < SLOTS; h++) begin
      if (way_of(9'(h)) % 2 == 0) write_row(ENGINE_TX, 9'(h), 0, new_update(ENGINE_TX, slot_conn[h], 0));
    end

    // counts back down to the one reference that TX keeps
    for (int round = 0; round < 15; round++) begin
      for (int h = 0; h < SLOTS; h++) begin
        release_handle(ENGINE_TX, 9'(h));
        release_handle(ENGINE_RX, 9'(h));
      end
    end
    wait_quiet(40000);

    // no slot has a zero count, so every hint is dropped
    fetches = host.ar_count;
    for (int set = 0; set < SETS; set++) hint(set % 2, fresh_conn(set));
    wait_quiet();
    wait_cycles(40);
    if (host.ar_count != fetches) fail("a hint claimed a slot that an engine holds");

    // the last references go, and every slot must be a victim again
    writebacks = host.aw_count;
    for (int h = 0; h < SLOTS; h++) release_handle(ENGINE_TX, 9'(h));
    wait_quiet();

    // A tree pseudo-LRU points away from the way used last, so after a hit
    // on way 0 of every set the next claim of each set takes another way.
    handle_of.delete();
    for (int set = 0; set < SETS; set++) acquire(ENGINE_TX, slot_conn[make_handle(0, set)]);
    collect_slot_answers(ENGINE_TX, SETS, handle_of, 1);
    foreach (handle_of[c]) begin
      if (way_of(handle_of[c]) != 0) fail($sformatf("connection %h left way 0 while resident", c));
      release_handle(ENGINE_TX, handle_of[c]);
    end
    wait_quiet();
    wait_cycles(8);
    handle_of.delete();
    for (int set = 0; set < SETS; set++) acquire(ENGINE_RX, fresh_conn(set));
    collect_slot_answers(ENGINE_RX, SETS, handle_of, 1);
    foreach (handle_of[c]) begin
      if (way_of(handle_of[c]) == 0)
        fail($sformatf("claim in set %0d took way 0 right after a hit on it", handle_of[c][6:0]));
    end
    for (int set = 0; set < SETS; set++) begin
      for (int i = 1; i < WAYS; i++) acquire(ENGINE_RX, fresh_conn(set));
    end
    collect_slot_answers(ENGINE_RX, SLOTS - SETS, handle_of, 1);
    foreach (handle_of[c]) release_handle(ENGINE_RX, handle_of[c]);
    wait_quiet();
    wait_host_idle();
    if (host.aw_count - writebacks != SLOTS / 2)
      fail($sformatf("%0d write-backs for %0d dirty slots", host.aw_count - writebacks, SLOTS / 2));

    // Tags survive a core reset but slots do not, so a connection that was
    // resident must be fetched again. A claim after the reset overwrites the
    // tag of one way, so each round resets the core and tries the
    // connections of one way only, way 0 first.
    foreach (handle_of[c]) slot_conn[handle_of[c]] = c;
    for (int way = 0; way < WAYS; way++) begin
      pulse_core_reset(8);
      clear_logs();
      wait_cycles(4);
      fetches = host.ar_count;
      handle_of.delete();
      for (int set = 0; set < SETS; set++) acquire(ENGINE_TX, slot_conn[make_handle(way, set)]);
      collect_slot_answers(ENGINE_TX, SETS, handle_of, 1);
      foreach (handle_of[c]) release_handle(ENGINE_TX, handle_of[c]);
      wait_quiet();
      if (host.ar_count - fetches != 2 * SETS)
        fail($sformatf("%0d reads for the %0d connections of way %0d after a core reset",
                       host.ar_count - fetches, SETS, way));
    end
  endtask

  // ==========================================================================
  // Run: review
  // ==========================================================================

  // Review case O1. A claim evicts X while an acquire of X follows
  // `distance` cycles later, and X must never be given the claimer's slot.
  task automatic claim_against_victim(int set, int order, int distance);
    logic [23:0]     conns[$];
    logic [8:0]      handles[$];
    logic [23:0]     victim;
    logic [23:0]     claimer;
    logic [8:0]      claimer_handle;
    int              claim_engine;
    int              victim_engine;
    bit              victim_done;
    bit              claimer_done;
    bit              freed;
    acquire_result_t result;

    fill_set(ENGINE_TX, set, WAYS, conns, handles);
    victim = conns[WAYS - 1];
    release_handle(ENGINE_TX, handles[WAYS - 1]);
    void'(handles.pop_back());
    wait_cycles(4);

    claimer       = fresh_conn(set);
    claim_engine  = order == 1 ? ENGINE_RX : ENGINE_TX;
    victim_engine = order == 0 ? ENGINE_RX : ENGINE_TX;
    acquire(claim_engine, claimer);
    wait_cycles(distance);
    acquire(victim_engine, victim);

    victim_done  = 0;
    claimer_done = 0;
    freed        = 0;
    for (int waited = 0; !(victim_done && claimer_done); waited++) begin
      if (!victim_done && take_answer(victim_engine, victim, result)) begin
        if (result.error) fail("acquire of the evicted connection answered with an error");
        read_expect(victim_engine, result.handle, host_row(victim, 0), host_row(victim, 1),
                    "evicted connection");
        release_handle(victim_engine, result.handle);
        victim_done = 1;
      end
      if (!claimer_done && take_answer(claim_engine, claimer, result)) begin
        if (result.error) fail("claiming acquire answered with an error");
        claimer_handle = result.handle;
        claimer_done   = 1;
      end
      if (waited == 300 && !freed) begin
        release_handle(ENGINE_TX, handles.pop_front());
        freed = 1;
      end
      if (waited > 3000) fail("claim against an evicted connection never completed");
      wait_cycles(1);
    end
    read_expect(claim_engine, claimer_handle, host_row(claimer, 0), host_row(claimer, 1),
                "claimer");
    release_handle(claim_engine, claimer_handle);
    release_all(ENGINE_TX, handles);
    wait_quiet();
  endtask

  // Review case O1, two claims into one tag word
  task automatic claims_in_one_word(int set, int word, int distance);
    logic [23:0]     conns[$];
    logic [8:0]      handles[$];
    logic [8:0]      keep[$];
    logic [23:0]     old_conns[$];
    logic [23:0]     first;
    logic [23:0]     second;
    logic [8:0]      first_handle;
    logic [8:0]      second_handle;
    logic [8:0]      handle;
    acquire_result_t result;

    fill_set(ENGINE_TX, set, WAYS, conns, handles);
    foreach (handles[i]) begin
      if (way_of(handles[i]) / 2 == word) begin
        old_conns.push_back(conns[i]);
        release_handle(ENGINE_TX, handles[i]);
      end else begin
        keep.push_back(handles[i]);
      end
    end
    wait_cycles(4);

    first  = fresh_conn(set);
    second = fresh_conn(set);
    acquire(ENGINE_TX, first);
    wait_cycles(distance);
    acquire(ENGINE_RX, second);
    wait_answer(ENGINE_TX, first, result);
    first_handle = result.handle;
    wait_answer(ENGINE_RX, second, result);
    second_handle = result.handle;
    if (way_of(first_handle) / 2 != word || way_of(second_handle) / 2 != word)
      fail("claims did not take the two free ways of the tag word");

    // evicted connections miss and wait
    acquire(ENGINE_TX, old_conns[0]);
    acquire(ENGINE_RX, old_conns[1]);
    expect_no_answer(ENGINE_TX, old_conns[0], 60);
    if (has_answer(ENGINE_RX, old_conns[1])) fail("an evicted connection hit a claimed way");

    // claimed connections hit their own ways
    acquire_wait(ENGINE_RX, first, handle);
    if (handle != first_handle) fail("a claimed connection moved to another way");
    release_handle(ENGINE_RX, handle);
    acquire_wait(ENGINE_TX, second, handle);
    if (handle != second_handle) fail("a claimed connection moved to another way");
    release_handle(ENGINE_TX, handle);

    read_expect(ENGINE_TX, first_handle, host_row(first, 0), host_row(first, 1), "first claim");
    read_expect(ENGINE_RX, second_handle, host_row(second, 0), host_row(second, 1),
                "second claim");
    release_handle(ENGINE_TX, first_handle);
    release_handle(ENGINE_RX, second_handle);
    wait_answer(ENGINE_TX, old_conns[0], result);
    read_expect(ENGINE_TX, result.handle, host_row(old_conns[0], 0), host_row(old_conns[0], 1),
                "refetched");
    release_handle(ENGINE_TX, result.handle);
    wait_answer(ENGINE_RX, old_conns[1], result);
    read_expect(ENGINE_RX, result.handle, host_row(old_conns[1], 0), host_row(old_conns[1], 1),
                "refetched");
    release_handle(ENGINE_RX, result.handle);
    release_all(ENGINE_TX, keep);
    wait_quiet();
  endtask

  // Review case O2, last fill row next to an acquire's lookup
  task automatic fill_meets_lookup(int set, int offset, bit hinted, int engine = ENGINE_TX,
                                   bit failing = 0);
    logic [23:0]     conn;
    logic [63:0]     late;
    acquire_result_t result;

    conn = fresh_conn(set);
    late = address_of(conn, 1);
    host.hold_r_address[late] = 1;
    if (failing) inject_read_error(conn, 1);
    if (hinted) hint(0, conn);
    else acquire(1 - engine, conn);
    wait_cycles(70);

    if (offset < 0) begin
      acquire(engine, conn);
      wait_cycles(-offset);
      host.hold_r_address.delete(late);
    end else begin
      host.hold_r_address.delete(late);
      wait_cycles(offset);
      acquire(engine, conn);
    end
    wait_answer(engine, conn, result, 400);
    if (result.error != failing)
      fail($sformatf("acquire meeting a fill answered with error %0d", result.error));
    if (!failing) begin
      read_expect(engine, result.handle, host_row(conn, 0), host_row(conn, 1), "fill forwarding");
      release_handle(engine, result.handle);
    end
    if (!hinted) begin
      wait_answer(1 - engine, conn, result, 400);
      if (!failing) release_handle(1 - engine, result.handle);
    end
    wait_quiet();
  endtask

  // Review case O2, release and acquire of one slot together
  task automatic release_meets_acquire(int set, int offset);
    logic [23:0]     conn;
    logic [23:0]     extra;
    logic [8:0]      handle;
    logic [23:0]     conns[$];
    logic [8:0]      handles[$];
    acquire_result_t result;

    conn = fresh_conn(set);
    acquire_wait(ENGINE_TX, conn, handle);
    wait_cycles(2);
    if (offset >= 0) begin
      release_handle(ENGINE_TX, handle);
      wait_cycles(offset);
      acquire(ENGINE_RX, conn);
    end else begin
      acquire(ENGINE_RX, conn);
      wait_cycles(-offset);
      release_handle(ENGINE_TX, handle);
    end
    wait_answer(ENGINE_RX, conn, result);
    if (result.error) fail("acquire next to a release answered with an error");

    // RX now holds the only reference, so the slot is no victim
    fill_set(ENGINE_TX, set, WAYS - 1, conns, handles);
    extra = fresh_conn(set);
    acquire(ENGINE_TX, extra);
    expect_no_answer(ENGINE_TX, extra, 60);
    release_handle(ENGINE_RX, result.handle);
    wait_answer(ENGINE_TX, extra, result);
    if (result.handle != handle) fail("the freed slot was not the victim");
    release_handle(ENGINE_TX, result.handle);
    release_all(ENGINE_TX, handles);
    wait_quiet();
  endtask

  // Review case O3, acquire of an EVICTING slot
  task automatic acquire_of_evicting(int set, int offset);
    logic [23:0]     blocker;
    logic [23:0]     victim;
    logic [23:0]     claimer;
    logic [23:0]     hinted;
    logic [511:0]    blocker_row;
    logic [511:0]    victim_row;
    logic [8:0]      keep[$];
    logic [8:0]      claimer_handle;
    acquire_result_t result;

    // a write-back whose AW the host holds keeps the buffer busy
    host.hold_aw = 1;
    dirty_victim(ENGINE_TX, set, blocker, blocker_row, keep);
    claimer = fresh_conn(set);
    acquire_wait(ENGINE_RX, claimer, claimer_handle);
    dirty_victim(ENGINE_TX, set + 1, victim, victim_row, keep);

    hinted = fresh_conn(set + 1);
    hint(0, hinted);
    wait_cycles(offset);
    acquire(ENGINE_RX, hinted);
    expect_no_answer(ENGINE_RX, hinted, 60);
    host.hold_aw = 0;
    wait_answer(ENGINE_RX, hinted, result, 2000);
    if (result.error) fail("acquire of an evicting slot answered with an error");
    read_expect(ENGINE_RX, result.handle, host_row(hinted, 0), host_row(hinted, 1),
                "evicting slot");
    release_handle(ENGINE_RX, result.handle);
    release_handle(ENGINE_RX, claimer_handle);
    release_all(ENGINE_TX, keep);
    wait_quiet();
    wait_host_idle();
    if (host_row(blocker, 0) != blocker_row || host_row(victim, 0) != victim_row)
      fail("write-backs behind a held AW lost their rows");
  endtask

  // Review case L1, row 1 failing while row 0 is out
  task automatic fill_error_before_last_row(int set);
    logic [23:0]     conn;
    logic [23:0]     other;
    logic [23:0]     conns[$];
    logic [8:0]      handles[$];
    logic [63:0]     late;
    acquire_result_t result;

    fill_set(ENGINE_TX, set, WAYS - 1, conns, handles);
    conn = fresh_conn(set);
    inject_read_error(conn, 1);
    late = address_of(conn, 0);
    host.hold_r_address[late] = 1;
    hint(0, conn);
    wait_cycles(80);

    acquire(ENGINE_RX, conn);
    other = fresh_conn(set);
    acquire(ENGINE_TX, other);
    expect_no_answer(ENGINE_TX, other, 100);
    if (has_answer(ENGINE_RX, conn)) fail("acquire of a fill with a row still out was answered");

    host.hold_r_address.delete(late);
    wait_answer(ENGINE_RX, conn, result, 400);
    if (!result.error) fail("acquire of a failed fill has no error");
    wait_answer(ENGINE_TX, other, result, 400);
    if (result.error) fail("acquire into a freed failed slot answered with an error");
    read_expect(ENGINE_TX, result.handle, host_row(other, 0), host_row(other, 1), "after L1");

    acquire(ENGINE_RX, conn);
    expect_no_answer(ENGINE_RX, conn, 40);
    release_handle(ENGINE_TX, result.handle);
    wait_answer(ENGINE_RX, conn, result, 400);
    if (!result.error) fail("second fetch of a failing connection has no error");
    release_all(ENGINE_TX, handles);
    wait_quiet();
  endtask

  // Review case L3, resets during reads and a half-sent burst
  task automatic reset_during_writeback(int set, bit with_control);
    logic [23:0]     victim;
    logic [23:0]     claimer;
    logic [23:0]     misses[$];
    logic [511:0]    victim_row;
    logic [8:0]      keep[$];
    logic [8:0]      handle;
    int              beats;

    dirty_victim(ENGINE_TX, set, victim, victim_row, keep);
    host.w_stall_after_first = 1;
    host.hold_r = 1;
    for (int i = 0; i < 3; i++) begin
      misses.push_back(fresh_conn(set + 1 + i));
      acquire(ENGINE_RX, misses[i]);
    end
    beats   = host.w_beat_count;
    claimer = fresh_conn(set);
    acquire(ENGINE_RX, claimer);
    for (int waited = 0; host.w_beat_count == beats; waited++) begin
      if (waited > 600) fail("the write-back burst did not start");
      wait_cycles(1);
    end
    wait_cycles(20);
    if (host.reads_open < 8) fail("reads were not outstanding before the reset");

    @(negedge core_clk);
    core_rst_n = 1'b0;
    if (with_control) ctl_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    keep.delete();
    clear_logs();
    wait_cycles(30);

    // burst completed and old beats discarded
    if (host.w_beat_count != beats + 1) fail("W beats moved while the host stalled the burst");
    host.w_stall_after_first = 0;
    for (int waited = 0; host.w_beat_count != beats + 2; waited++) begin
      if (waited > 400) fail("the block did not finish a W burst begun before the reset");
      wait_cycles(1);
    end
    host.hold_r = 0;
    wait_cycles(80);

    acquire_wait(ENGINE_TX, victim, handle, 0, 2000);
    read_expect(ENGINE_TX, handle, victim_row, host_row(victim, 1), "written back across a reset");
    release_handle(ENGINE_TX, handle);
    misses.push_back(claimer);
    foreach (misses[i]) begin
      acquire_wait(ENGINE_RX, misses[i], handle, 0, 2000);
      read_expect(ENGINE_RX, handle, host_row(misses[i], 0), host_row(misses[i], 1),
                  "fetched after a reset");
      release_handle(ENGINE_RX, handle);
    end
    if (with_control) begin
      reg_expect(REG_CONFIG, 32'h1, 32'hFFFF_FFFF, "after the control reset");
      reg_expect(REG_CTX_BASE_LO, board.base[31:0], 32'hFFFF_FFFF, "after the control reset");
      reg_expect(REG_CTX_BASE_HI, board.base[63:32], 32'hFFFF_FFFF, "after the control reset");
    end
    wait_quiet();
    wait_host_idle();
    expect_status_idle();
  endtask

  // Review case L4, failed write-back refused until cleared
  task automatic failed_writeback_cleared(int set);
    logic [23:0]     victim;
    logic [23:0]     claimer;
    logic [511:0]    victim_row;
    logic [8:0]      keep[$];
    logic [8:0]      handle;
    logic [8:0]      claimer_handle;
    logic [31:0]     data;
    int              seen;

    seen = board.wb_errors_seen;
    dirty_victim(ENGINE_TX, set, victim, victim_row, keep);
    inject_write_error(victim);
    claimer = fresh_conn(set);
    acquire_wait(ENGINE_RX, claimer, claimer_handle);
    for (int waited = 0; board.wb_errors_seen == seen; waited++) begin
      if (waited > 600) fail("write-back error response not seen");
      wait_cycles(1);
    end
    release_handle(ENGINE_RX, claimer_handle);
    release_all(ENGINE_TX, keep);
    wait_cycles(8);
    acquire_wait(ENGINE_TX, victim, handle, 1);
    acquire_wait(ENGINE_RX, victim, handle, 1);
    reg_read(REG_WB_FAILED, data);
    reg_write(REG_WB_CLEAR, data);
    reg_expect(REG_WB_FAILED, 32'h0, 32'hFF, "after WB_CLEAR");
    board.clear_wb_failed(victim);
    acquire_wait(ENGINE_TX, victim, handle);
    read_expect(ENGINE_TX, handle, host_row(victim, 0), host_row(victim, 1), "host copy");
    release_handle(ENGINE_TX, handle);
    reg_write(REG_ERROR, 32'h7);
    wait_quiet();
  endtask

  task automatic test_review();
    logic [23:0]  conns[$];
    logic [8:0]   handles[$];
    logic [23:0]  waiting[$];
    int           set;

    // O1
    set = 0;
    for (int order = 0; order < 3; order++) begin
      for (int distance = 0; distance < 4; distance++) begin
        claim_against_victim(set, order, distance);
        set++;
      end
    end
    for (int word = 0; word < 2; word++) begin
      for (int distance = 0; distance < 4; distance++) begin
        claims_in_one_word(set, word, distance);
        set++;
      end
    end

    // O2
    for (int offset = -6; offset <= 10; offset++) begin
      fill_meets_lookup(set, offset, 1);
      fill_meets_lookup(set + 1, offset, 0);
      set += 2;
    end
    for (int offset = -2; offset <= 8; offset++) begin
      fill_meets_lookup(set, offset, offset % 2 == 0, ENGINE_RX, 1);
      set++;
    end
    for (int offset = -3; offset <= 3; offset++) begin
      release_meets_acquire(set, offset);
      set++;
    end

    // O3
    for (int offset = 1; offset < 14; offset += 4) begin
      acquire_of_evicting(set, offset);
      set += 2;
    end

    // L1
    fill_error_before_last_row(set);
    set++;

    // L2
    fill_set(ENGINE_TX, set, WAYS, conns, handles);
    for (int i = 0; i < 10; i++) begin
      waiting.push_back(fresh_conn(set));
      acquire(ENGINE_TX, waiting[i]);
    end
    wait_cycles(100);
    release_handle(ENGINE_TX, handles.pop_front());
    serve_waiting(ENGINE_TX, waiting);
    release_all(ENGINE_TX, handles);
    wait_quiet();
    set++;

    // L3
    reset_during_writeback(set, 0);
    set += 4;

    // L4
    failed_writeback_cleared(set);
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "at the end of the review cases");
  endtask

  // ==========================================================================
  // Run: newcases
  // ==========================================================================

  task automatic test_newcases();
    logic [23:0]     conn;
    logic [23:0]     other;
    logic [23:0]     victim;
    logic [23:0]     claimer;
    logic [23:0]     first_victim;
    logic [23:0]     second_victim;
    logic [511:0]    victim_row;
    logic [511:0]    first_row;
    logic [511:0]    second_row;
    logic [8:0]      handle;
    logic [8:0]      conn_handle;
    logic [8:0]      claimer_handle;
    logic [23:0]     conns[$];
    logic [8:0]      handles[$];
    logic [8:0]      keep[$];
    logic [31:0]     data;
    read_result_t    read_result;
    acquire_result_t result;
    int              fetches;
    int              writebacks;

    // case 1, core and control resets during a write-back
    program_base(64'h0000_0155_2468_0000);
    reset_during_writeback(0, 1);

    // case 2, release behind a held read
    fill_set(ENGINE_TX, 10, WAYS - 1, conns, handles);
    conn = fresh_conn(10);
    acquire_wait(ENGINE_RX, conn, conn_handle);
    rx_agent.rd_rsp_mode = 1;
    read(ENGINE_RX, conn_handle);
    read(ENGINE_RX, conn_handle);
    read(ENGINE_RX, conn_handle);
    release_handle(ENGINE_RX, conn_handle);
    other = fresh_conn(10);
    acquire(ENGINE_TX, other);
    wait_cycles(150);
    rx_agent.rd_rsp_mode = 0;
    for (int i = 0; i < 3; i++) begin
      wait_read(ENGINE_RX, read_result);
      if (read_result.row0 != host_row(conn, 0) || read_result.row1 != host_row(conn, 1))
        fail("a read held under rd_rsp_ready low returned another connection's rows");
    end
    wait_answer(ENGINE_TX, other, result);
    read_expect(ENGINE_TX, result.handle, host_row(other, 0), host_row(other, 1), "reused slot");
    release_handle(ENGINE_TX, result.handle);
    release_all(ENGINE_TX, handles);
    conns.delete();
    wait_quiet();

    // case 3, error answers without references
    conn = fresh_conn(11);
    inject_read_error(conn, 0);
    host.extra_r_delay[address_of(conn, 0)] = 40;
    acquire(ENGINE_TX, conn);
    wait_cycles(5);
    acquire(ENGINE_RX, conn);
    acquire(ENGINE_TX, conn);
    for (int i = 0; i < 2; i++) begin
      wait_answer(ENGINE_TX, conn, result);
      if (!result.error || result.handle != '0) fail("failed fetch answered without an error");
    end
    wait_answer(ENGINE_RX, conn, result);
    if (!result.error || result.handle != '0) fail("failed fetch answered without an error");
    fill_set(ENGINE_RX, 11, WAYS, conns, handles);
    release_all(ENGINE_RX, handles);
    conns.delete();
    wait_quiet();
    wait_cycles(10);
    fetches = host.ar_count;
    hint(1, conn);
    for (int waited = 0; host.ar_count < fetches + 2; waited++) begin
      if (waited > 300) fail("a failed connection with no slot was not fetched again by a hint");
      wait_cycles(1);
    end
    wait_quiet();

    // case 4, core reset with unread victim rows
    host.hold_aw = 1;
    writebacks = host.aw_count;
    dirty_victim(ENGINE_TX, 12, first_victim, first_row, keep);
    claimer = fresh_conn(12);
    acquire_wait(ENGINE_RX, claimer, claimer_handle);
    dirty_victim(ENGINE_TX, 13, second_victim, second_row, keep);
    claimer = fresh_conn(13);
    acquire(ENGINE_RX, claimer);
    wait_cycles(60);
    if (has_answer(ENGINE_RX, claimer)) fail("a claim was answered before its victim was saved");
    pulse_core_reset(8);
    keep.delete();
    clear_logs();
    wait_cycles(20);
    host.hold_aw = 0;
    acquire_wait(ENGINE_TX, second_victim, handle, 0, 2000);
    read_expect(ENGINE_TX, handle, host_row(second_victim, 0), host_row(second_victim, 1),
                "dropped write-back");
    if (host_row(second_victim, 0) == second_row)
      fail("a write-back entry with unread rows survived a core reset");
    release_handle(ENGINE_TX, handle);
    acquire_wait(ENGINE_TX, first_victim, handle, 0, 2000);
    read_expect(ENGINE_TX, handle, first_row, host_row(first_victim, 1), "buffered write-back");
    release_handle(ENGINE_TX, handle);
    acquire_wait(ENGINE_RX, claimer, handle, 0, 2000);
    release_handle(ENGINE_RX, handle);
    if (host.aw_count - writebacks != 1) fail("the dropped entry was written back");
    wait_quiet();
    wait_host_idle();
    expect_status_idle();

    // case 5, write-back error under a waiting acquire
    dirty_victim(ENGINE_TX, 14, victim, victim_row, keep);
    inject_write_error(victim);
    host.hold_b_address[address_of(victim, 0)] = 1;
    claimer = fresh_conn(14);
    acquire_wait(ENGINE_RX, claimer, claimer_handle);
    release_handle(ENGINE_RX, claimer_handle);
    for (int waited = 0; host.writes_open == 0; waited++) begin
      if (waited > 400) fail("the write-back was not sent");
      wait_cycles(1);
    end
    wait_cycles(10);
    acquire(ENGINE_RX, victim);
    expect_no_answer(ENGINE_RX, victim, 80);
    fetches = host.ar_count;
    host.hold_b_address.delete(address_of(victim, 0));
    wait_answer(ENGINE_RX, victim, result, 400);
    if (!result.error || result.handle != '0)
      fail("an acquire waiting on a failed write-back has no error");
    wait_cycles(20);
    if (host.ar_count != fetches) fail("the cancelled fetch was still issued");
    expect_status_idle(1);
    release_all(ENGINE_TX, keep);
    fill_set(ENGINE_RX, 14, WAYS, conns, handles);
    release_all(ENGINE_RX, handles);
    conns.delete();
    acquire_wait(ENGINE_TX, victim, handle, 1);
    reg_expect(REG_ERROR, 32'h2, 32'h2, "after the write-back error");
    reg_read(REG_WB_FAILED, data);
    reg_write(REG_WB_CLEAR, data);
    reg_expect(REG_WB_FAILED, 32'h0, 32'hFF, "after WB_CLEAR");
    board.clear_wb_failed(victim);
    acquire_wait(ENGINE_TX, victim, handle);
    read_expect(ENGINE_TX, handle, host_row(victim, 0), host_row(victim, 1), "host copy");
    release_handle(ENGINE_TX, handle);
    reg_write(REG_ERROR, 32'h7);
    wait_quiet();
    expect_status_idle();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  localparam int RESET_CORE = 1;
  localparam int RESET_CTL  = 2;
  localparam int RESET_HOST = 4;

  // Resets from `mask`, each at its minimum length unless `extra` is given,
  // started up to `stagger` cycles apart
  task automatic apply_resets(int mask, int stagger, int extra = 0);
    int core_delay = random_range(random_state, 0, stagger);
    int ctl_delay  = random_range(random_state, 0, stagger);
    int host_delay = random_range(random_state, 0, stagger);
    fork
      begin
        if ((mask & RESET_CORE) != 0) begin
          wait_cycles(core_delay);
          pulse_core_reset(8 + extra);
        end
      end
      begin
        if ((mask & RESET_CTL) != 0) begin
          wait_cycles(ctl_delay);
          pulse_ctl_reset(4 + extra / 2);
        end
      end
      begin
        if ((mask & RESET_HOST) != 0) begin
          wait_cycles(host_delay);
          pulse_host_reset(8 + extra);
        end
      end
    join
  endtask

  task automatic reset_in_traffic(int mask, int lead, int extra, traffic_t traffic);
    fork
      random_traffic(lead + 300, traffic);
      begin
        wait_cycles(lead);
        apply_resets(mask, 0, extra);
      end
    join
  endtask

  // A transfer offered in the first cycle after a reset ends is served
  task automatic access_after_reset(int mask);
    logic [23:0]     conn;
    logic [23:0]     hinted;
    register_result_t result;
    acquire_result_t answer;
    bit              seen[8];
    int              fetches;

    conn   = fresh_conn(120 + mask);
    hinted = fresh_conn(123 + mask);
    for (int i = 0; i < 8; i++) seen[i] = 0;
    fetches = host.ar_count;

    @(negedge core_clk);
    if ((mask & RESET_CORE) != 0) core_rst_n = 1'b0;
    if ((mask & RESET_HOST) != 0) host_rst_n = 1'b0;
    if ((mask & RESET_CTL) != 0) ctl_rst_n = 1'b0;
    wait_cycles(5);
    if ((mask & (RESET_CORE | RESET_HOST)) != 0) begin
      acquire(ENGINE_TX, conn);
      hint(1, hinted);
    end
    if ((mask & RESET_CTL) != 0) regs.push(0, REG_CONFIG, '0, 0);
    wait_cycles(3);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;

    for (int step = 0; step < 9; step++) begin
      @(negedge core_clk);
      if (step == 5 && ((mask & (RESET_CORE | RESET_HOST)) != 0) &&
          !(seen[0] && seen[1] && seen[2] && seen[3] && seen[4] && seen[5]))
        fail($sformatf("engine or hint ready not high within 4 cycles after a reset (mask %0d)",
                       mask));
      if (tx_acq_req_ready) seen[0] = 1;
      if (rx_acq_rel_ready) seen[1] = 1;
      if (rx_rd_req_ready) seen[2] = 1;
      if (rx_wr_ready) seen[3] = 1;
      if (sched_hint_ready) seen[4] = 1;
      if (parse_hint_ready) seen[5] = 1;
      if (s_axil_arready) seen[6] = 1;
      if (s_axil_awready) seen[7] = 1;
    end
    if (((mask & RESET_CTL) != 0) && !(seen[6] && seen[7]))
      fail("AXI4-Lite ready not high within 4 control cycles after a control reset");

    if ((mask & RESET_CTL) != 0) begin
      wait_register(result);
      if (result.aborted || result.resp != RESP_OKAY || result.data != 32'h1)
        fail("register read offered as the control reset ended was not served");
    end
    if ((mask & (RESET_CORE | RESET_HOST)) != 0) begin
      wait_answer(ENGINE_TX, conn, answer);
      if (answer.error) fail("acquire offered as a reset ended answered with an error");
      read_expect(ENGINE_TX, answer.handle, host_row(conn, 0), host_row(conn, 1),
                  "first acquire after a reset");
      release_handle(ENGINE_TX, answer.handle);
      if (host.ar_count < fetches + 4) fail("a hint offered as a reset ended was lost");
    end
    wait_quiet();
  endtask

  // ctl_rst_n in each cycle of a STAT_CLEAR write
  task automatic stat_clear_across_reset(logic [23:0] conn, int offset);
    logic [8:0]       handle;
    logic [31:0]      earlier;
    logic [31:0]      after;
    logic [31:0]      later;
    register_result_t result;

    for (int i = 0; i < 3; i++) begin
      acquire_wait(ENGINE_RX, conn, handle);
      release_handle(ENGINE_RX, handle);
    end
    wait_cycles(8);
    reg_read(REG_STAT_ACQ_HIT, earlier);
    if (earlier == 0) fail("hits were not counted");
    regs.push(1, REG_STAT_CLEAR, 32'h1, 0);
    repeat (offset) wait_ctl_edge();
    pulse_ctl_reset(4);
    wait_register(result);
    reg_read(REG_STAT_ACQ_HIT, after);
    if (!result.aborted && after != 0)
      fail($sformatf("STAT_CLEAR answered OKAY but the counter reads %0d", after));
    if (after != 0 && after != earlier)
      fail($sformatf("counter reads %0d after a STAT_CLEAR cut by a reset (was %0d)", after,
                     earlier));
    acquire_wait(ENGINE_RX, conn, handle);
    release_handle(ENGINE_RX, handle);
    wait_cycles(8);
    reg_read(REG_STAT_ACQ_HIT, later);
    if (later != after + 1)
      fail($sformatf("counter reads %0d after one hit, expected %0d: a clear was taken late",
                     later, after + 1));
  endtask

  // ctl_rst_n in each cycle of a write that clears an ERROR flag
  task automatic error_clear_across_reset(int offset);
    logic [31:0]      flags;
    register_result_t result;

    board.release_errors_expected++;
    release_handle(ENGINE_RX, make_handle(WAYS - 1, 127));
    wait_cycles(12);
    reg_expect(REG_ERROR, 32'h4, 32'h4, "after a release of a free slot");
    regs.push(1, REG_ERROR, 32'h4, 0);
    repeat (offset) wait_ctl_edge();
    pulse_ctl_reset(4);
    wait_register(result);
    reg_read(REG_ERROR, flags);
    if (!result.aborted && flags[2])
      fail("ERROR write answered OKAY but release_error is still set");
    if (flags[2]) reg_write(REG_ERROR, 32'h4);
    reg_expect(REG_ERROR, 32'h0, 32'h4, "after clearing release_error");
  endtask

  // ctl_rst_n in each cycle of a WB_CLEAR write
  task automatic wb_clear_across_reset(int entry, logic [23:0] conn, int offset);
    logic [31:0]      earlier;
    logic [31:0]      after;
    logic [8:0]       handle;
    register_result_t result;

    reg_read(REG_WB_FAILED, earlier);
    if (!earlier[entry]) fail("the failed entry is missing before its WB_CLEAR");
    regs.push(1, REG_WB_CLEAR, 32'(1) << entry, 0);
    repeat (offset) wait_ctl_edge();
    pulse_ctl_reset(4);
    wait_register(result);
    reg_read(REG_WB_FAILED, after);
    if (!result.aborted && after[entry])
      fail("WB_CLEAR answered OKAY but the entry is still failed");
    if ((after | (32'(1) << entry)) != earlier)
      fail($sformatf("WB_FAILED went from %h to %h on a WB_CLEAR of entry %0d", earlier, after,
                     entry));
    if (after[entry]) begin
      reg_write(REG_WB_CLEAR, 32'(1) << entry);
      reg_expect(REG_WB_FAILED, earlier & ~(32'(1) << entry), 32'hFF, "after a second WB_CLEAR");
    end
    board.clear_wb_failed(conn);
    acquire_wait(ENGINE_TX, conn, handle);
    read_expect(ENGINE_TX, handle, host_row(conn, 0), host_row(conn, 1), "after WB_CLEAR");
    release_handle(ENGINE_TX, handle);
  endtask

  // ctl_rst_n in each cycle of a read of a core-domain value
  task automatic core_read_across_reset(logic [11:0] address, int offset);
    logic [31:0]      earlier;
    logic [31:0]      after;
    register_result_t result;

    reg_read(address, earlier);
    regs.push(0, address, '0, 0);
    repeat (offset) wait_ctl_edge();
    pulse_ctl_reset(4);
    wait_register(result);
    if (!result.aborted && result.data != earlier)
      fail($sformatf("read of %h cut by a reset returned %h, expected %h", address,
                     result.data, earlier));
    reg_read(address, after);
    if (after != earlier)
      fail($sformatf("read of %h after a control reset returned %h, expected %h", address,
                     after, earlier));
  endtask

  // Leaves `count` failed write-back entries, one per set from `first_set`
  task automatic make_failed_entries(int first_set, int count, ref logic [23:0] conns[$]);
    logic [23:0]  victim;
    logic [23:0]  claimer;
    logic [511:0] row;
    logic [8:0]   keep[$];
    logic [8:0]   handle;
    int           seen;
    for (int i = 0; i < count; i++) begin
      seen = board.wb_errors_seen;
      dirty_victim(ENGINE_TX, first_set + i, victim, row, keep);
      inject_write_error(victim);
      claimer = fresh_conn(first_set + i);
      acquire_wait(ENGINE_RX, claimer, handle);
      release_handle(ENGINE_RX, handle);
      release_all(ENGINE_TX, keep);
      for (int waited = 0; board.wb_errors_seen == seen; waited++) begin
        if (waited > 600) fail("write-back error response not seen");
        wait_cycles(1);
      end
      conns.push_back(victim);
    end
    wait_quiet();
  endtask

  // Row 0 of fifteen fetches is held across a core reset, so fifteen
  // tracker pairs keep an ID that waits for its old beat and one pair is
  // free. Every way of the fifteen sets is then fetched again and holds a
  // known connection before the stale beats come back.
  task automatic stale_beats_after_reset(int first_set);
    logic [23:0]     conns[$];
    logic [8:0]      handles[$];
    int              engines[$];
    acquire_result_t result;
    int              fetches;
    int              beats;

    wait_quiet();
    wait_host_idle();
    expect_status_idle();

    // row 0 held, row 1 returned
    fetches = host.ar_count;
    for (int i = 0; i < 15; i++) begin
      conns.push_back(fresh_conn(first_set + i));
      host.hold_r_address[address_of(conns[i], 0)] = 1;
      acquire(i % 2, conns[i]);
    end
    for (int waited = 0; host.ar_count - fetches < 30 || host.reads_open > 15; waited++) begin
      if (waited > 1000)
        fail($sformatf("%0d reads sent and %0d open, expected 30 and 15",
                       host.ar_count - fetches, host.reads_open));
      wait_cycles(1);
    end

    // The held beats turn stale during the reset, so the same rows can be
    // fetched again afterwards.
    host.hold_stale = 1;
    pulse_core_reset(8);
    host.hold_r_address.delete();
    clear_logs();

    // all four ways of each set fetched again through the one free pair
    beats = host.stale_beats;
    for (int i = 0; i < 15; i++) begin
      for (int way = 1; way < WAYS; way++) conns.push_back(fresh_conn(first_set + i));
    end
    foreach (conns[i]) begin
      engines.push_back(i % 2);
      acquire(engines[i], conns[i]);
    end
    foreach (conns[i]) begin
      wait_answer(engines[i], conns[i], result, 6000);
      if (result.error) fail("acquire with stale beats outstanding answered with an error");
      handles.push_back(result.handle);
    end
    if (host.stale_beats != beats) fail("a stale beat was returned while the host held it");

    host.hold_stale = 0;
    for (int waited = 0; host.stale_beats - beats < 15; waited++) begin
      if (waited > 600) fail("stale beats were not all taken after the reset");
      wait_cycles(1);
    end
    wait_cycles(16);
    foreach (conns[i]) begin
      read_expect(engines[i], handles[i], host_row(conns[i], 0), host_row(conns[i], 1),
                  "after stale beats");
      release_handle(engines[i], handles[i]);
    end
    wait_quiet();
    wait_host_idle();
    expect_status_idle();
  endtask

  // A control reset alone from `lead` cycles after the acceptance of a claim
  // whose dirty victim is written back and whose rows are fetched. Software
  // programs the same base again as soon as the reset ends, and both host
  // addresses must be formed from that base.
  task automatic control_reset_under_claim(logic [23:0] victim, logic [23:0] claimer, int lead);
    logic [23:0]     conns[$];
    logic [8:0]      keep[$];
    logic [8:0]      handle;
    logic [511:0]    row;
    acquire_result_t result;

    // victim dirty and the only victim of its set
    acquire_wait(ENGINE_TX, victim, handle);
    fill_set(ENGINE_TX, int'(set_of(victim)), WAYS - 1, conns, keep);
    row = new_update(ENGINE_TX, victim, 0);
    write_row(ENGINE_TX, handle, 0, row);
    release_handle(ENGINE_TX, handle);
    wait_cycles(8);

    aw_expected = '{address_of(victim, 0)};
    ar_expected = '{address_of(claimer, 0), address_of(claimer, 1)};
    aw_watched  = 0;
    ar_watched  = 0;
    watch_host  = 1;
    fork
      begin
        wait_cycles(lead > 0 ? lead : 0);
        pulse_ctl_reset(4);
        program_base(board.base);
      end
      begin
        wait_cycles(lead < 0 ? -lead : 0);
        acquire(ENGINE_RX, claimer);
      end
    join
    wait_answer(ENGINE_RX, claimer, result);
    if (result.error) fail("claim across a control reset answered with an error");
    read_expect(ENGINE_RX, result.handle, host_row(claimer, 0), host_row(claimer, 1),
                "fetched across a control reset");
    release_handle(ENGINE_RX, result.handle);
    release_all(ENGINE_TX, keep);
    wait_quiet();
    wait_host_idle();
    watch_host = 0;
    if (aw_watched != 1 || ar_watched != 2)
      fail($sformatf("%0d write-backs and %0d reads sent for one claim of a dirty victim",
                     aw_watched, ar_watched));
    if (host_row(victim, 0) != row)
      fail($sformatf("the write-back of connection %h did not reach its context", victim));
  endtask

  // ctl_rst_n in each cycle of a CTX_BASE_HI write
  task automatic base_write_across_reset(logic [31:0] value, int offset, ref int cut_before_b);
    logic [31:0]      earlier;
    logic [31:0]      expected;
    logic [31:0]      after;
    register_result_t result;

    reg_read(REG_CTX_BASE_HI, earlier);
    regs.push(1, REG_CTX_BASE_HI, value, 0);
    repeat (offset) wait_ctl_edge();
    pulse_ctl_reset(4);
    wait_register(result);
    reg_read(REG_CTX_BASE_HI, after);
    expected = result.b_raised ? value : earlier;
    if (!result.b_raised) cut_before_b++;
    if (after != expected)
      fail($sformatf("CTX_BASE_HI reads %h after a write of %h cut by a control reset at offset %0d (B %s), expected %h",
                     after, value, offset, result.b_raised ? "raised" : "not raised", expected));
  endtask

  function automatic int entry_of(logic [23:0] conn, logic [23:0] entry_conns[8]);
    for (int n = 0; n < 8; n++) if (entry_conns[n] == conn) return n;
    return -1;
  endfunction

  task automatic test_resets();
    traffic_t     traffic;
    logic [23:0]  victim;
    logic [23:0]  claimer;
    logic [511:0] row;
    logic [8:0]   keep[$];
    logic [23:0]  conn;
    logic [8:0]   handle;
    logic [23:0]  failed[$];
    logic [23:0]  entry_conns[8];
    logic [31:0]  data;
    int           entry;
    int           cut_before_b;

    traffic              = default_traffic();
    traffic.register_pct = 5;
    host_random_timing(85);
    build_pool(20, 8, 6);

    // each reset alone in mid-traffic
    reset_in_traffic(RESET_CORE, 400, 5, traffic);
    reset_in_traffic(RESET_CTL, 400, 3, traffic);
    reset_in_traffic(RESET_HOST, 400, 5, traffic);
    drain_traffic();
    expect_status_idle();

    // an access in the first cycle after each reset ends
    access_after_reset(RESET_CORE);
    access_after_reset(RESET_CTL);
    access_after_reset(RESET_HOST);

    // stale R beats after a core reset
    stale_beats_after_reset(60);

    // minimum lengths, alone and together, from random states
    for (int mask = 1; mask < 8; mask++) begin
      for (int trial = 0; trial < 2; trial++) begin
        fork
          random_traffic(random_range(random_state, 60, 260) + 240, traffic);
          begin
            wait_cycles(random_range(random_state, 60, 260));
            apply_resets(mask, 3);
          end
        join
      end
    end
    drain_traffic();
    host_plain_timing();
    wait_host_idle();
    expect_status_idle();
    reg_expect(REG_CONFIG, 32'h1, 32'hFFFF_FFFF, "after control resets");
    reg_expect(REG_CTX_BASE_LO, 32'h0, 32'hFFFF_FFFF, "after host resets");
    reg_expect(REG_CTX_BASE_HI, 32'h0, 32'hFFFF_FFFF, "after host resets");

    // core reset in each cycle of a victim's write-back read
    for (int offset = 0; offset < 12; offset++) begin
      dirty_victim(ENGINE_TX, 40 + offset, victim, row, keep);
      claimer = fresh_conn(40 + offset);
      acquire(ENGINE_RX, claimer);
      wait_cycles(offset);
      pulse_core_reset(8);
      keep.delete();
      clear_logs();
      wait_host_idle();
      acquire_wait(ENGINE_TX, victim, handle);
      read_expect(ENGINE_TX, handle, host_row(victim, 0), host_row(victim, 1),
                  "after a reset across a write-back");
      release_handle(ENGINE_TX, handle);
      wait_quiet();
      expect_status_idle();
    end

    // ctl_rst_n in each cycle of a STAT_CLEAR
    conn = fresh_conn(126);
    acquire_wait(ENGINE_TX, conn, handle);
    for (int offset = 0; offset < 10; offset++) stat_clear_across_reset(conn, offset);
    for (int offset = 0; offset < 10; offset++) error_clear_across_reset(offset);

    // ctl_rst_n in each cycle of a read of core-domain values
    for (int offset = 0; offset < 8; offset++) begin
      core_read_across_reset(REG_STAT_ACQ_HIT, offset);
      core_read_across_reset(REG_STATUS, offset);
    end
    release_handle(ENGINE_TX, handle);
    wait_quiet();

    // ctl_rst_n in each cycle of a WB_CLEAR
    for (int batch = 0; batch < 2; batch++) begin
      failed.delete();
      make_failed_entries(100 + 8 * batch, 8, failed);
      for (int n = 0; n < 8; n++) begin
        reg_read(REG_WB_FAILED_CONN + 12'(4 * n), data);
        entry_conns[n] = data[23:0];
      end
      foreach (failed[i]) begin
        entry = entry_of(failed[i], entry_conns);
        if (entry < 0) fail($sformatf("no WB_FAILED_CONN holds connection %h", failed[i]));
        wb_clear_across_reset(entry, failed[i], 8 * batch + i);
      end
    end
    reg_write(REG_ERROR, 32'h7);
    expect_status_idle();

    // control reset alone under a write-back and a fetch
    program_base(64'h0000_0ABC_0000_0000);
    control_reset_under_claim(24'h95AF30, 24'h7724AA, 0);
    for (int lead = -3; lead <= 6; lead++) begin
      if (lead != 0)
        control_reset_under_claim(fresh_conn(80 + lead), fresh_conn(80 + lead), lead);
    end
    reg_expect(REG_CTX_BASE_LO, 32'h0, 32'hFFFF_FFFF, "after a control reset");
    reg_expect(REG_CTX_BASE_HI, 32'h0000_0ABC, 32'hFFFF_FFFF, "after a control reset");

    // ctl_rst_n in each cycle of a CTX_BASE write
    cut_before_b = 0;
    for (int offset = 0; offset < 10; offset++)
      base_write_across_reset(32'h0000_0ABC ^ (32'(offset + 1) << 12), offset, cut_before_b);
    if (cut_before_b == 0 || cut_before_b == 10)
      fail($sformatf("%0d of 10 CTX_BASE_HI writes were cut before B, expected some but not all",
                     cut_before_b));

    // only a host reset clears CTX_BASE
    pulse_host_reset(8);
    clear_logs();
    wait_cycles(8);
    reg_expect(REG_CTX_BASE_LO, 32'h0, 32'hFFFF_FFFF, "after a host reset");
    reg_expect(REG_CTX_BASE_HI, 32'h0, 32'hFFFF_FFFF, "after a host reset");
    set_base(64'h0);
    conn = fresh_conn(90);
    ar_expected = '{address_of(conn, 0), address_of(conn, 1)};
    ar_watched  = 0;
    watch_host  = 1;
    acquire_wait(ENGINE_TX, conn, handle);
    read_expect(ENGINE_TX, handle, host_row(conn, 0), host_row(conn, 1), "after a host reset");
    release_handle(ENGINE_TX, handle);
    wait_quiet();
    watch_host = 0;
    if (ar_watched != 2) fail($sformatf("%0d reads sent for one fetch", ar_watched));
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic expect_statistics(int hits, int misses, int claims, int drops, int writebacks,
                                   int fill_errors, string what);
    wait_cycles(8);
    if (hits >= 0) reg_expect(REG_STAT_ACQ_HIT, 32'(hits), 32'hFFFF_FFFF, what);
    if (misses >= 0) reg_expect(REG_STAT_ACQ_MISS, 32'(misses), 32'hFFFF_FFFF, what);
    if (claims >= 0) reg_expect(REG_STAT_HINT_CLAIM, 32'(claims), 32'hFFFF_FFFF, what);
    if (drops >= 0) reg_expect(REG_STAT_HINT_DROP, 32'(drops), 32'hFFFF_FFFF, what);
    if (writebacks >= 0) reg_expect(REG_STAT_WRITEBACK, 32'(writebacks), 32'hFFFF_FFFF, what);
    if (fill_errors >= 0) reg_expect(REG_STAT_FILL_ERROR, 32'(fill_errors), 32'hFFFF_FFFF, what);
  endtask

  function automatic bit mapped(logic [11:0] address);
    if (address <= REG_CTX_BASE_HI || address == REG_ERROR || address == REG_WB_FAILED ||
        address == REG_WB_CLEAR)
      return 1;
    if (address >= REG_WB_FAILED_CONN && address <= REG_WB_FAILED_CONN + 12'h01C) return 1;
    return address >= REG_STAT_ACQ_HIT && address <= REG_STAT_FILL_ERROR;
  endfunction

  task automatic test_registers();
    logic [11:0]  address;
    logic [11:0]  read_only[$];
    logic [31:0]  values[$];
    logic [31:0]  data;
    logic [23:0]  conn;
    logic [23:0]  other;
    logic [23:0]  victim;
    logic [23:0]  claimer;
    logic [511:0] row;
    logic [8:0]   handle;
    logic [8:0]   keep[$];
    logic [23:0]  failed[$];
    int           fetches;
    int           hints;
    bit           in_reset;
    acquire_result_t answer;

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONFIG, 32'h1);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_STAT_CLEAR, 32'h0);
    reg_expect(REG_CTX_BASE_LO, 32'h0);
    reg_expect(REG_CTX_BASE_HI, 32'h0);
    reg_expect(REG_ERROR, 32'h0);
    reg_expect(REG_WB_FAILED, 32'h0);
    reg_expect(REG_WB_CLEAR, 32'h0);
    for (int n = 0; n < 8; n++) reg_expect(REG_WB_FAILED_CONN + 12'(4 * n), 32'h0);
    for (int k = 0; k < 6; k++) reg_expect(REG_STAT_ACQ_HIT + 12'(4 * k), 32'h0);

    // read-write registers, their unnamed bits and byte strobes
    reg_write(REG_CONFIG, 32'h0);
    reg_expect(REG_CONFIG, 32'h0);
    reg_write(REG_CONFIG, 32'hFFFF_FFFF, RESP_OKAY, 1);
    reg_expect(REG_CONFIG, 32'h1);
    reg_write(REG_CONFIG, 32'h0, RESP_OKAY, 2);
    reg_expect(REG_CONFIG, 32'h0);
    reg_write(REG_CONFIG, 32'h1, RESP_OKAY, 1);
    reg_expect(REG_CONFIG, 32'h1);
    reg_write(REG_CTX_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_CTX_BASE_LO, 32'hFFFF_FF80);
    reg_write(REG_CTX_BASE_LO, 32'h1234_5678, RESP_OKAY, 2);
    reg_expect(REG_CTX_BASE_LO, 32'h1234_5600);
    reg_write(REG_CTX_BASE_HI, 32'hA5C3_0F96);
    reg_expect(REG_CTX_BASE_HI, 32'hA5C3_0F96);
    reg_write(REG_CTX_BASE_HI, 32'h1122_3344, RESP_OKAY, 0, 4'b0101);
    reg_expect(REG_CTX_BASE_HI, 32'hA522_0F44, 32'hFFFF_FFFF, "after a strobed write");
    reg_write(REG_CTX_BASE_LO, 32'h0);
    reg_write(REG_CTX_BASE_HI, 32'h0);
    reg_expect(REG_CTX_BASE_LO, 32'h0);
    reg_expect(REG_CTX_BASE_HI, 32'h0);

    // address bits [1:0] are ignored
    for (int offset = 1; offset < 4; offset++) reg_expect(12'(offset), ID_VALUE);

    // read-only registers ignore writes, write-only registers read 0
    read_only = '{REG_ID, REG_STATUS, REG_WB_FAILED, REG_WB_FAILED_CONN, 12'h05C,
                  REG_STAT_ACQ_HIT, REG_STAT_WRITEBACK, REG_STAT_FILL_ERROR};
    foreach (read_only[i]) begin
      reg_read(read_only[i], data);
      reg_write(read_only[i], ~data);
      reg_expect(read_only[i], data, 32'hFFFF_FFFF, "after a write to a read-only register");
    end
    reg_write(REG_WB_CLEAR, 32'hFF);
    reg_expect(REG_WB_CLEAR, 32'h0);
    reg_write(REG_STAT_CLEAR, 32'h1);
    reg_expect(REG_STAT_CLEAR, 32'h0);

    // every word of the address space
    for (int word = 0; word < 1024; word++) begin
      address = 12'(4 * word);
      if (mapped(address)) begin
        reg_read(address, data);
      end else begin
        reg_read(address, data, RESP_SLVERR);
        if (data != 0) fail($sformatf("unmapped address %h reads %h", address, data));
        reg_write(address, 32'hFFFF_FFFF, RESP_SLVERR);
      end
    end
    reg_expect(REG_CONFIG, 32'h1, 32'hFFFF_FFFF, "after writes to unmapped addresses");
    reg_expect(REG_CTX_BASE_LO, 32'h0, 32'hFFFF_FFFF, "after writes to unmapped addresses");
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after writes to unmapped addresses");

    // slow B and R acceptance
    regs.ready_pct = 30;
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_CTX_BASE_HI, 32'(i * 32'h0101_0101));
      reg_expect(REG_CTX_BASE_HI, 32'(i * 32'h0101_0101));
    end
    reg_write(REG_CTX_BASE_HI, 32'h0);
    regs.ready_pct = 100;

    // statistics counted from a known sequence
    program_base(64'h0000_0002_0000_0000);
    conn = fresh_conn(40);
    acquire_wait(ENGINE_TX, conn, handle);
    release_handle(ENGINE_TX, handle);
    expect_statistics(0, 1, 0, 0, 0, 0, "after one miss");
    acquire_wait(ENGINE_RX, conn, handle);
    release_handle(ENGINE_RX, handle);
    expect_statistics(1, 1, 0, 0, 0, 0, "after one hit");

    other   = fresh_conn(41);
    fetches = host.ar_count;
    hints   = sched_hints.accepted + parse_hints.accepted;
    hint(0, other);
    for (int waited = 0; host.ar_count < fetches + 2; waited++) begin
      if (waited > 300) fail("hint not fetched");
      wait_cycles(1);
    end
    wait_cycles(60);
    hint(1, other);
    wait_cycles(20);
    reg_write(REG_CONFIG, 32'h0);
    hint(0, fresh_conn(42));
    wait_cycles(20);
    reg_write(REG_CONFIG, 32'h1);
    expect_statistics(1, 1, 1, 2, 0, 0, "after hints");
    if (sched_hints.accepted + parse_hints.accepted - hints != 3)
      fail("three hints were not all accepted");
    acquire_wait(ENGINE_TX, other, handle);
    release_handle(ENGINE_TX, handle);
    expect_statistics(2, 1, 1, 2, 0, 0, "after a hit on a hinted connection");

    dirty_victim(ENGINE_TX, 43, victim, row, keep);
    claimer = fresh_conn(43);
    acquire_wait(ENGINE_RX, claimer, handle);
    release_handle(ENGINE_RX, handle);
    release_all(ENGINE_TX, keep);
    wait_host_idle();
    expect_statistics(2, 1 + WAYS + 1, 1, 2, 1, 0, "after a write-back");

    conn = fresh_conn(44);
    inject_read_error(conn, 0);
    acquire_wait(ENGINE_TX, conn, handle, 1);
    expect_statistics(2, -1, 1, 2, 1, 1, "after a fill error");

    // ERROR flags are write-one-to-clear
    board.release_errors_expected++;
    release_handle(ENGINE_RX, make_handle(1, 44));
    wait_cycles(12);
    reg_expect(REG_ERROR, 32'h5, 32'hFFFF_FFFF, "fill and release errors");
    reg_write(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'h5, 32'hFFFF_FFFF, "after writing 0");
    reg_write(REG_ERROR, 32'h4);
    reg_expect(REG_ERROR, 32'h1, 32'hFFFF_FFFF, "after clearing release_error");
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after clearing every flag");

    reg_write(REG_STAT_CLEAR, 32'h1);
    expect_statistics(0, 0, 0, 0, 0, 0, "after STAT_CLEAR");

    // STATUS shows busy tracker entries and a core held in reset
    host.hold_r = 1;
    conn  = fresh_conn(45);
    other = fresh_conn(46);
    acquire(ENGINE_TX, conn);
    acquire(ENGINE_RX, other);
    wait_cycles(40);
    reg_expect(REG_STATUS, 32'h4, 32'h0001_0F3F, "with two fetches held");
    host.hold_r = 0;
    wait_answer(ENGINE_TX, conn, answer);
    release_handle(ENGINE_TX, answer.handle);
    wait_answer(ENGINE_RX, other, answer);
    release_handle(ENGINE_RX, answer.handle);
    wait_quiet();

    in_reset = 0;
    fork
      pulse_core_reset(40);
      begin
        wait_cycles(12);
        reg_read(REG_STATUS, data);
        if (data[16]) in_reset = 1;
      end
    join
    if (!in_reset) fail("STATUS does not show the core held in reset");
    wait_cycles(8);
    reg_expect(REG_STATUS, 32'h0, 32'h0001_0F3F, "after the core reset");

    // what each reset clears
    make_failed_entries(50, 1, failed);
    conn = fresh_conn(52);
    acquire_wait(ENGINE_TX, conn, handle);
    release_handle(ENGINE_TX, handle);
    reg_write(REG_CONFIG, 32'h0);
    reg_write(REG_CTX_BASE_LO, 32'h0123_4580);
    reg_write(REG_CTX_BASE_HI, 32'h7);
    wait_cycles(8);
    pulse_ctl_reset(4);
    reg_expect(REG_CONFIG, 32'h1, 32'hFFFF_FFFF, "after a control reset");
    reg_expect(REG_CTX_BASE_LO, 32'h0123_4580, 32'hFFFF_FFFF, "after a control reset");
    reg_expect(REG_CTX_BASE_HI, 32'h7, 32'hFFFF_FFFF, "after a control reset");
    reg_expect(REG_ERROR, 32'h2, 32'hFFFF_FFFF, "after a control reset");
    reg_read(REG_STAT_WRITEBACK, data);
    if (data != 1) fail($sformatf("a control reset changed STAT_WRITEBACK to %0d", data));
    reg_read(REG_WB_FAILED, data);
    if ($countones(data[7:0]) != 1) fail("a control reset changed WB_FAILED");
    pulse_core_reset(8);
    wait_cycles(8);
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after a core reset");
    reg_expect(REG_CTX_BASE_HI, 32'h7, 32'hFFFF_FFFF, "after a core reset");
    expect_statistics(0, 0, 0, 0, 0, 0, "after a core reset");
    reg_read(REG_WB_FAILED, data);
    if ($countones(data[7:0]) != 1) fail("a core reset changed WB_FAILED");
    pulse_host_reset(8);
    wait_cycles(8);
    reg_expect(REG_WB_FAILED, 32'h0, 32'hFFFF_FFFF, "after a host reset");
    reg_expect(REG_CTX_BASE_LO, 32'h0, 32'hFFFF_FFFF, "after a host reset");
    reg_expect(REG_CTX_BASE_HI, 32'h0, 32'hFFFF_FFFF, "after a host reset");
    board.clear_wb_failed(failed[0]);
    expect_status_idle();
    program_base(64'h0000_0002_0000_0000);
    acquire_wait(ENGINE_TX, failed[0], handle);
    read_expect(ENGINE_TX, handle, host_row(failed[0], 0), host_row(failed[0], 1), "after host reset");
    release_handle(ENGINE_TX, handle);
    wait_quiet();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    logic [23:0]     pinned[$];
    logic [8:0]      pinned_handles[$];
    logic [8:0]      by_way[WAYS][$];
    acquire_result_t result;
    read_result_t    read_result;
    int              hit_latency;
    int              read_latency;
    int              answers;
    int              window_start;
    int              rows[WAYS];
    int              rows_start[WAYS];
    real             hit_rate;
    real             row_rate;
    int              pick;
    traffic_t        traffic;
    logic [8:0]      handle_pick;

    program_base(64'h0000_0040_0000_0000);

    // pinned pool: every way of sixteen sets, held by both engines
    for (int s = 0; s < 16; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        pinned.push_back(fresh_conn(64 + s));
        acquire(ENGINE_TX, pinned[$]);
      end
    end
    foreach (pinned[i]) begin
      wait_answer(ENGINE_TX, pinned[i], result, 8000);
      if (result.error) fail("pinned acquire answered with an error");
      pinned_handles.push_back(result.handle);
      by_way[way_of(result.handle)].push_back(result.handle);
    end
    foreach (pinned[i]) acquire(ENGINE_RX, pinned[i]);
    foreach (pinned[i]) wait_answer(ENGINE_RX, pinned[i], result, 8000);
    for (int w = 0; w < WAYS; w++)
      if (by_way[w].size() != 16) fail("pinned sets do not fill every way");

    // latencies without contention
    hit_latency  = 0;
    read_latency = 0;
    for (int i = 0; i < 16; i++) begin
      for (int e = 0; e < 2; e++) begin
        wait_cycles(4);
        acquire(e, pinned[4 * i + e]);
        wait_answer(e, pinned[4 * i + e], result);
        if (result.latency > hit_latency) hit_latency = result.latency;
        release_handle(e, result.handle);
        wait_cycles(4);
        read(e, pinned_handles[4 * i + 2 + e]);
        wait_read(e, read_result);
        if (read_result.latency > read_latency) read_latency = read_result.latency;
      end
    end
    wait_quiet();

    // hitting acquires and releases offered every cycle by both engines
    answers      = 0;
    window_start = 0;
    pick         = 0;
    for (int step = 0; step < 2300; step++) begin
      @(negedge core_clk);
      if (step == 200) window_start = tx_agent.answers + rx_agent.answers;
      if (step == 2200) answers = tx_agent.answers + rx_agent.answers - window_start;
      collect_answers();
      for (int e = 0; e < 2; e++) begin
        while ((e == 0 ? tx_agent.acquire_queue.size() : rx_agent.acquire_queue.size()) < 4) begin
          acquire(e, pinned[pick]);
          pick = (pick + 7) % pinned.size();
        end
        foreach (held[e][i]) release_handle(e, held[e][i].handle);
        held[e].delete();
      end
    end
    tx_agent.acquire_queue.delete();
    rx_agent.acquire_queue.delete();
    for (int waited = 0; !(tx_agent.quiet() && rx_agent.quiet()); waited++) begin
      @(negedge core_clk);
      collect_answers();
      for (int e = 0; e < 2; e++) begin
        foreach (held[e][i]) release_handle(e, held[e][i].handle);
        held[e].delete();
      end
      if (waited > 2000) fail("hit stream does not drain");
    end
    hit_rate = real'(answers) / 2000.0;

    // one row per bank per cycle
    for (int step = 0; step < 1200; step++) begin
      @(negedge core_clk);
      if (step == 100) begin
        rows_start[0] = tx_agent.rows_received;
        rows_start[1] = rx_agent.rows_received;
        rows_start[2] = tx_agent.writes_taken;
        rows_start[3] = rx_agent.writes_taken;
      end
      if (step == 1100) begin
        rows[0] = tx_agent.rows_received - rows_start[0];
        rows[1] = rx_agent.rows_received - rows_start[1];
        rows[2] = tx_agent.writes_taken - rows_start[2];
        rows[3] = rx_agent.writes_taken - rows_start[3];
      end
      if (step < 1150) begin
        while (tx_agent.read_queue.size() < 3)
          read(ENGINE_TX, by_way[0][random_range(random_state, 0, 15)]);
        while (rx_agent.read_queue.size() < 3)
          read(ENGINE_RX, by_way[1][random_range(random_state, 0, 15)]);
        while (tx_agent.write_queue.size() < 3) begin
          handle_pick = by_way[2][random_range(random_state, 0, 15)];
          write_row(ENGINE_TX, handle_pick, 0, new_update(ENGINE_TX, board.handle_conn[handle_pick], 0));
        end
        while (rx_agent.write_queue.size() < 3) begin
          handle_pick = by_way[3][random_range(random_state, 0, 15)];
          write_row(ENGINE_RX, handle_pick, 1, new_update(ENGINE_RX, board.handle_conn[handle_pick], 1));
        end
      end
      tx_agent.read_log.delete();
      rx_agent.read_log.delete();
    end
    wait_quiet();
    row_rate = real'(rows[0]) / 1000.0;
    for (int w = 1; w < WAYS; w++)
      if (real'(rows[w]) / 1000.0 < row_rate) row_rate = real'(rows[w]) / 1000.0;

    // mixed traffic with misses, hints, write-backs and register reads
    foreach (pinned_handles[i]) begin
      release_handle(ENGINE_TX, pinned_handles[i]);
      release_handle(ENGINE_RX, pinned_handles[i]);
    end
    wait_quiet();
    traffic              = default_traffic();
    traffic.acquire_pct  = 45;
    traffic.hint_pct     = 20;
    traffic.write_pct    = 50;
    traffic.register_pct = 3;
    build_pool(0, 24, 7);
    random_traffic(4000, traffic);
    drain_traffic();
    expect_status_idle();
    expect_counts_match();
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after error-free traffic");

    $display("FIGURE hit_acquires_per_cycle %0.4f", hit_rate);
    $display("FIGURE rows_per_bank_cycle %0.4f", row_rate);
    $display("FIGURE acquire_hit_cycles %0d", hit_latency);
    $display("FIGURE read_first_row_cycles %0d", read_latency);
  endtask

  // ==========================================================================
  // Run: order
  // ==========================================================================

  localparam int ORDER_UPDATES  = 0;
  localparam int ORDER_TX_FIRST = 1;
  localparam int ORDER_RX_FIRST = 2;
  localparam int ORDER_READS    = 3;
  localparam int ORDER_BEHIND   = 4;
  localparam int ORDER_OWN_READ = 5;

  // requests ahead of X at T+1
  localparam int BUSY_NONE = 0;
  localparam int BUSY_Y    = 1;
  localparam int BUSY_Z    = 2;
  localparam int BUSY_W    = 3;
  localparam int BUSY_Z_W  = 4;

  typedef struct {
    logic [23:0] y_conn;
    logic [8:0]  y_handle;
    logic [23:0] x_conn;
    logic [8:0]  x_handle;
    logic [8:0]  z_handle;
    logic [8:0]  w_handle;
    int          claim_set[2];
  } order_slots_t;

  // Y in way 3, X in way 0 and Z in way 1, held by both engines, W in way 2,
  // held by TX, and two sets whose only victim is way 3, so that each claim
  // there fills bank 3
  task automatic order_setup(output order_slots_t slots, ref logic [8:0] tx_keep[$],
                             ref logic [8:0] rx_keep[$]);
    logic [23:0] conns[$];
    logic [8:0]  handles[$];
    logic [8:0]  handle;
    logic [23:0] z_conn;

    fill_set(ENGINE_TX, 13, WAYS, conns, handles);
    fill_set(ENGINE_TX, 29, WAYS, conns, handles);
    foreach (handles[i]) begin
      if (handles[i] == make_handle(3, 13)) slots.y_conn = conns[i];
      if (handles[i] == make_handle(0, 29)) slots.x_conn = conns[i];
      if (handles[i] == make_handle(1, 13)) z_conn = conns[i];
      tx_keep.push_back(handles[i]);
    end
    slots.y_handle     = make_handle(3, 13);
    slots.x_handle     = make_handle(0, 29);
    slots.z_handle     = make_handle(1, 13);
    slots.w_handle     = make_handle(2, 13);
    slots.claim_set[0] = 45;
    slots.claim_set[1] = 61;
    acquire_wait(ENGINE_RX, slots.y_conn, handle);
    rx_keep.push_back(handle);
    acquire_wait(ENGINE_RX, slots.x_conn, handle);
    rx_keep.push_back(handle);
    acquire_wait(ENGINE_RX, z_conn, handle);
    rx_keep.push_back(handle);

    foreach (slots.claim_set[c]) begin
      conns.delete();
      handles.delete();
      fill_set(ENGINE_TX, slots.claim_set[c], WAYS, conns, handles);
      foreach (handles[i]) begin
        if (way_of(handles[i]) == 3) release_handle(ENGINE_TX, handles[i]);
        else tx_keep.push_back(handles[i]);
      end
    end
    wait_quiet();
  endtask

  // The first engine sends requests for Y up to edge T+1 and for X at T+2,
  // where the other engine's request for X is taken too. The R beats of a
  // claim of way 3 are taken at T+offset and T+offset+1, so that at some
  // offset the last request for Y loses bank 3 to the fill while the request
  // for X waits behind it in the port's second entry. With BUSY_Y the other
  // engine also sends a request for Y at T+1, and its own request for X then
  // waits in its second entry. BUSY_Z sends a read of Z instead, which leaves
  // bank 1 while Y still waits, so that the other request for X reaches the
  // head of its port first and must wait there.
  //
  // In the case BEHIND, TX updates Y at T and X at T+1, and both engines read
  // X at T+2. Two claims keep bank 3 busy for four cycles, so that the update
  // of X can still sit in the write port's second entry when the TX read of X
  // reaches the head of its port, where it must wait for that update. TX
  // reads W at T+1 with BUSY_W and BUSY_Z_W, and RX reads Z with BUSY_Z and
  // BUSY_Z_W.
  //
  // The case OWN_READ is the case UPDATES with an RX read of X at T+2+lag.
  // RX's update of X, held at its port until TX's update of X has been
  // written, comes before that read, so the read returns it. With BUSY_Z,
  // RX also updates Z at T+3, which waits in RX's second entry behind the
  // held update of X.
  task automatic order_race(order_slots_t slots, int mode, bit row, int busy, int offset,
                            int lag, ref int met);
    logic [23:0]     claimer[2];
    logic [63:0]     beats[$];
    logic [511:0]    data;
    logic [511:0]    other_data;
    logic [511:0]    old_row;
    logic [511:0]    kept;
    logic [511:0]    seen;
    int              first;
    int              other;
    int              claims;
    int              fetches;
    bit              same_edge;
    longint          tx_x_at;
    longint          rx_x_at;
    acquire_result_t answer;
    read_result_t    result;
    read_result_t    first_result;

    first = mode == ORDER_RX_FIRST ? ENGINE_RX : ENGINE_TX;
    other = 1 - first;

    // fills of way 3 held at the host
    claims  = mode == ORDER_BEHIND ? 2 : 1;
    fetches = host.ar_count;
    for (int c = 0; c < claims; c++) begin
      claimer[c] = fresh_conn(slots.claim_set[c]);
      beats.push_back(address_of(claimer[c], 0));
      beats.push_back(address_of(claimer[c], 1));
      acquire(ENGINE_RX, claimer[c]);
    end
    foreach (beats[i]) host.hold_r_address[beats[i]] = 1;
    for (int waited = 0; host.ar_count < fetches + beats.size(); waited++) begin
      if (waited > 300) fail("the claim of way 3 was not fetched");
      wait_cycles(1);
    end
    wait_cycles(host.r_delay_max + 4);

    // requests pushed two edges ahead of T to T+2
    old_row    = board.current_row(slots.x_conn, row);
    kept       = board.current_row(slots.x_conn, !row);
    data       = new_update(first, slots.x_conn, row);
    other_data = new_update(other, slots.x_conn, row);
    for (int step = 0; step < 20; step++) begin
      @(negedge core_clk);
      if (step == 8 + offset) begin
        foreach (beats[i]) host.hold_r_address.delete(beats[i]);
      end
      if (step == 8 && mode != ORDER_READS)
        write_row(first, slots.y_handle, 0, new_update(first, slots.y_conn, 0));
      if (step == 9) begin
        if (mode == ORDER_READS) read(first, slots.y_handle);
        else if (mode == ORDER_BEHIND) write_row(first, slots.x_handle, row, data);
        else write_row(first, slots.y_handle, 1, new_update(first, slots.y_conn, 1));
        if (busy == BUSY_Y && (mode == ORDER_UPDATES || mode == ORDER_OWN_READ))
          write_row(other, slots.y_handle, 1, new_update(other, slots.y_conn, 1));
        else if (busy == BUSY_Y)
          read(other, slots.y_handle);
        if ((busy == BUSY_Z || busy == BUSY_Z_W) && mode != ORDER_OWN_READ)
          read(other, slots.z_handle);
        if (busy == BUSY_W || busy == BUSY_Z_W) read(first, slots.w_handle);
      end
      if (step == 10) begin
        if (mode == ORDER_READS || mode == ORDER_BEHIND) read(first, slots.x_handle);
        else write_row(first, slots.x_handle, row, data);
        if (mode == ORDER_UPDATES || mode == ORDER_OWN_READ)
          write_row(other, slots.x_handle, row, other_data);
        else read(other, slots.x_handle);
      end
      if (step == 10 + lag && mode == ORDER_OWN_READ) read(ENGINE_RX, slots.x_handle);
      if (step == 11 && mode == ORDER_OWN_READ && busy == BUSY_Z)
        write_row(ENGINE_RX, slots.z_handle, 0,
                  new_update(ENGINE_RX, board.handle_conn[slots.z_handle], 0));

      // edges at which the updates of X were taken, before RX's update of Z
      if (step == 12) begin
        tx_x_at = tx_agent.last_write_at;
        rx_x_at = rx_agent.last_write_at;
      end
    end

    for (int c = 0; c < claims; c++) begin
      wait_answer(ENGINE_RX, claimer[c], answer);
      if (answer.error) fail("claim of way 3 answered with an error");
      release_handle(ENGINE_RX, answer.handle);
    end

    // outcome for X
    if (mode == ORDER_UPDATES) begin
      wait_quiet();
      wait_cycles(8);
      same_edge = tx_agent.last_write_at == rx_agent.last_write_at;

      // Updates of one row by both engines at different edges may land in
      // either order, so the row is written once more before it is read.
      if (!same_edge) begin
        write_row(ENGINE_TX, slots.x_handle, row, new_update(ENGINE_TX, slots.x_conn, row));
        wait_quiet();
        wait_cycles(8);
      end
      read(offset & 1, slots.x_handle);
      wait_read(offset & 1, result);
      seen = row ? result.row1 : result.row0;
      if (same_edge && seen != other_data)
        fail($sformatf("updates of handle %h row %0d by both engines at one edge, offset %0d: %s",
                       slots.x_handle, row, offset,
                       seen == data ? "the TX data remains" : "neither remains"));
    end else if (mode == ORDER_OWN_READ) begin
      wait_read(ENGINE_RX, result);
      wait_quiet();
      if (busy != BUSY_Z) begin
        tx_x_at = tx_agent.last_write_at;
        rx_x_at = rx_agent.last_write_at;
      end
      same_edge = tx_x_at == rx_x_at;
      if (rx_agent.last_read_at < rx_x_at)
        fail($sformatf("RX read of handle %h accepted before RX's update, lag %0d, offset %0d",
                       slots.x_handle, lag, offset));
      seen = row ? result.row1 : result.row0;

      // With the updates at different edges either may be written last.
      if (seen != other_data && (same_edge || seen != data))
        fail($sformatf("RX read of handle %h after RX's update of row %0d, updates at %s, lag %0d, offset %0d: %s row returned",
                       slots.x_handle, row, same_edge ? "one edge" : "two edges", lag, offset,
                       seen == data ? "the TX" : seen == old_row ? "the old" : "another"));
    end else if (mode == ORDER_READS || mode == ORDER_BEHIND) begin

      // The TX update of X comes before both reads, so they return the same
      // rows in the case BEHIND as well.
      if (mode == ORDER_READS || busy == BUSY_W || busy == BUSY_Z_W)
        wait_read(ENGINE_TX, first_result);
      wait_read(ENGINE_TX, first_result);
      if (busy != BUSY_NONE && busy != BUSY_W) wait_read(ENGINE_RX, result);
      wait_read(ENGINE_RX, result);
      wait_quiet();
      same_edge = tx_agent.last_read_at == rx_agent.last_read_at;
      if (same_edge && result.latency <= first_result.latency)
        fail($sformatf("reads of handle %h by both engines at one edge, offset %0d: RX first row after %0d cycles, TX after %0d",
                       slots.x_handle, offset, result.latency, first_result.latency));
      if (same_edge && (result.row0 != first_result.row0 || result.row1 != first_result.row1))
        fail($sformatf("reads of handle %h by both engines at one edge return different rows",
                       slots.x_handle));
    end else begin
      if (busy != BUSY_NONE) wait_read(other, result);
      wait_read(other, result);
      wait_quiet();
      same_edge = first == ENGINE_TX ? tx_agent.last_write_at == rx_agent.last_read_at
                                     : rx_agent.last_write_at == tx_agent.last_read_at;
      seen = row ? result.row1 : result.row0;
      if (same_edge && seen != data)
        fail($sformatf("%s read of handle %h with the other engine's update of row %0d at one edge, offset %0d: %s row returned",
                       other == ENGINE_TX ? "TX" : "RX", slots.x_handle, row, offset,
                       seen == old_row ? "the old" : "another"));
    end
    if ((row ? result.row0 : result.row1) != kept)
      fail($sformatf("row %0d of handle %h changed without an update", !row, slots.x_handle));
    if (same_edge) met++;
    if (board.trace)
      $display("%0d order case %0d row %0d busy %0d offset %0d lag %0d: met %0d, first rows after %0d and %0d cycles",
               cycle, mode, row, busy, offset, lag, same_edge, first_result.latency, result.latency);
  endtask

  // Earlier requests of each case. The case UPDATES has no BUSY_Z, because an
  // RX update of Z would have to lose bank 1 at T+2 while the one fill path
  // takes bank 3 from Y.
  function automatic bit order_busy_used(int mode, int busy);
    case (mode)
      ORDER_UPDATES:  return busy <= BUSY_Y;
      ORDER_OWN_READ: return busy <= BUSY_Z;
      ORDER_BEHIND:  return busy != BUSY_Y;
      default:       return busy <= BUSY_Z;
    endcase
  endfunction

  task automatic test_order();
    order_slots_t slots;
    logic [8:0]   tx_keep[$];
    logic [8:0]   rx_keep[$];
    int           met;
    int           runs;

    program_base(64'h0000_0031_0000_0000);
    order_setup(slots, tx_keep, rx_keep);

    // every case at every offset of the fill
    for (int mode = ORDER_UPDATES; mode <= ORDER_OWN_READ; mode++) begin
      met  = 0;
      runs = 0;
      for (int row = 0; row < 2; row++) begin
        for (int busy = BUSY_NONE; busy <= BUSY_Z_W; busy++) begin
          if (!order_busy_used(mode, busy)) continue;
          for (int lag = 0; lag <= (mode == ORDER_OWN_READ ? 2 : 0); lag++) begin
            for (int offset = -4; offset <= 6; offset++) begin
              order_race(slots, mode, 1'(row), busy, offset, lag, met);
              runs++;
            end
          end
        end
      end
      if (met < runs * 5 / 11)
        fail($sformatf("the requests for X met at one edge in only %0d of %0d runs of case %0d",
                       met, runs, mode));
    end

    release_all(ENGINE_TX, tx_keep);
    release_all(ENGINE_RX, rx_keep);
    wait_quiet();
    expect_status_idle();
    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after the order cases");
  endtask


  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    board.trace = $test$plusargs("trace");
    random_state          = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 17);
    host.random_state     = 64'h0123_4567_89AB_CDEF ^ (64'(seed) << 23);
    tx_agent.random_state = 64'h0BAD_5EED_0000_0001 ^ (64'(seed) << 29);
    rx_agent.random_state = 64'h0BAD_5EED_0000_0002 ^ (64'(seed) << 31);
    regs.random_state     = 64'h5EED_0F00_D00D_0003 ^ (64'(seed) << 37);

    power_on_reset();

    case (test_name)
      "basic":     test_basic();
      "evict":     test_evict();
      "errors":    test_errors();
      "saturate":  test_saturate();
      "review":    test_review();
      "newcases":  test_newcases();
      "resets":    test_resets();
      "registers": test_registers();
      "workload":  test_workload();
      "order":     test_order();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(4);
    $display("cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
