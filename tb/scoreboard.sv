// ============================================================================
// scoreboard.sv    Reference of slots, context data and host traffic
// ============================================================================

`timescale 1ns/1ps

module scoreboard
  import ctx_cache_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_rst_n,

  input  logic         sched_hint_valid,
  input  logic         sched_hint_ready,
  input  logic [23:0]  sched_hint_conn_id,
  input  logic         parse_hint_valid,
  input  logic         parse_hint_ready,
  input  logic [23:0]  parse_hint_conn_id,

  input  logic         tx_acq_req_valid,
  input  logic         tx_acq_req_ready,
  input  logic [23:0]  tx_acq_req_conn_id,
  input  logic         tx_acq_rsp_valid,
  input  logic         tx_acq_rsp_ready,
  input  logic [23:0]  tx_acq_rsp_conn_id,
  input  logic [8:0]   tx_acq_rsp_handle,
  input  logic         tx_acq_rsp_error,
  input  logic         tx_acq_rel_valid,
  input  logic         tx_acq_rel_ready,
  input  logic [8:0]   tx_acq_rel_handle,
  input  logic         tx_rd_req_valid,
  input  logic         tx_rd_req_ready,
  input  logic [8:0]   tx_rd_req_handle,
  input  logic         tx_rd_rsp_valid,
  input  logic         tx_rd_rsp_ready,
  input  logic         tx_rd_rsp_row,
  input  logic [511:0] tx_rd_rsp_data,
  input  logic         tx_wr_valid,
  input  logic         tx_wr_ready,
  input  logic [8:0]   tx_wr_handle,
  input  logic         tx_wr_row,
  input  logic [511:0] tx_wr_data,

  input  logic         rx_acq_req_valid,
  input  logic         rx_acq_req_ready,
  input  logic [23:0]  rx_acq_req_conn_id,
  input  logic         rx_acq_rsp_valid,
  input  logic         rx_acq_rsp_ready,
  input  logic [23:0]  rx_acq_rsp_conn_id,
  input  logic [8:0]   rx_acq_rsp_handle,
  input  logic         rx_acq_rsp_error,
  input  logic         rx_acq_rel_valid,
  input  logic         rx_acq_rel_ready,
  input  logic [8:0]   rx_acq_rel_handle,
  input  logic         rx_rd_req_valid,
  input  logic         rx_rd_req_ready,
  input  logic [8:0]   rx_rd_req_handle,
  input  logic         rx_rd_rsp_valid,
  input  logic         rx_rd_rsp_ready,
  input  logic         rx_rd_rsp_row,
  input  logic [511:0] rx_rd_rsp_data,
  input  logic         rx_wr_valid,
  input  logic         rx_wr_ready,
  input  logic [8:0]   rx_wr_handle,
  input  logic         rx_wr_row,
  input  logic [511:0] rx_wr_data,

  input  logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  input  logic [4:0]   m_axi_awid,
  input  logic [63:0]  m_axi_awaddr,
  input  logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [511:0] m_axi_wdata,
  input  logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  input  logic [4:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [4:0]   m_axi_arid,
  input  logic [63:0]  m_axi_araddr,
  input  logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  input  logic [4:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp
);

  // A read may see a row update of the other engine in either order up to
  // this many cycles apart, because reads lose every bank arbitration.
  // Older updates must be seen, so the runs keep each bank below one row per
  // cycle where both engines meet.
  localparam longint CROSS_ENGINE_WINDOW = 64;
  localparam longint HISTORY_KEEP        = 4096;

  // ==========================================================================
  // Reference state
  // ==========================================================================

  typedef struct {
    longint       cycle;
    int           writer;
    logic [511:0] data;
    int unsigned  serial;
  } entry_t;

  typedef struct {
    logic [23:0] conn;
    longint      cycle;
  } acquire_t;

  typedef struct {
    logic [8:0]  handle;
    logic [23:0] conn;
    longint      cycle;
  } read_t;

  typedef struct {
    bit          open;
    bit          stale;
    logic [23:0] conn;
    bit          row;
  } fetch_t;

  logic [63:0] base  = 64'h0;
  bit          trace = 0;

  entry_t      history   [logic [24:0]][$];
  bit          uncertain [logic [24:0]];
  longint      fill_cycle[logic [24:0]];
  int unsigned seen      [logic [25:0]];

  bit          requested [logic [23:0]];
  bit          read_error[logic [23:0]];
  bit          wb_failed [logic [23:0]];
  logic [8:0]  conn_handle  [logic [23:0]];
  longint      conn_answered[logic [23:0]];

  logic [23:0] handle_conn    [SLOTS];
  bit          handle_mapped  [SLOTS];
  longint      handle_answered[SLOTS];
  int          live [2][SLOTS];

  acquire_t    acquires_open[2][$];
  read_t       reads_open[2][$];
  bit          read_second_row[2];

  fetch_t      fetches[32];
  logic [23:0] write_conn[32];
  logic [4:0]  write_order[$];
  bit          write_second_beat = 0;

  int unsigned serial           = 0;
  longint      cycle            = 0;
  longint      last_core_reset  = -1;
  int          core_reset_edges = 0;
  bit          started          = 0;
  int          release_errors_expected = 0;
  int          release_errors_seen     = 0;
  longint      ar_shown_at      = 0;
  bit          ar_shown         = 0;

  // counters read by the test
  int acquire_answers = 0;
  int writebacks_seen = 0;
  int wb_errors_seen  = 0;

  // previous samples for the hold rules
  bit          rsp_waiting_prev[2];
  logic [33:0] rsp_payload_prev[2];
  bit          rd_waiting_prev[2];
  logic [512:0] rd_payload_prev[2];

  initial begin
    for (int h = 0; h < SLOTS; h++) begin
      handle_conn[h]     = '0;
      handle_mapped[h]   = 0;
      handle_answered[h] = -1;
      live[0][h]         = 0;
      live[1][h]         = 0;
    end
    for (int i = 0; i < 32; i++) begin
      fetches[i].open  = 0;
      fetches[i].stale = 0;
      fetches[i].conn  = '0;
      fetches[i].row   = 0;
      write_conn[i]    = '0;
    end
    for (int e = 0; e < 2; e++) begin
      read_second_row[e]  = 0;
      rsp_waiting_prev[e] = 0;
      rsp_payload_prev[e] = '0;
      rd_waiting_prev[e]  = 0;
      rd_payload_prev[e]  = '0;
    end
  end

  task automatic fail(string message);
    $display("BENCH FAIL scoreboard, cycle %0d: %s", cycle, message);
    $finish;
  endtask

  function automatic string engine_name(int engine);
    return engine == ENGINE_TX ? "TX" : "RX";
  endfunction

  // ==========================================================================
  // Test access
  // ==========================================================================

  function automatic int live_total(logic [8:0] handle);
    return live[0][handle] + live[1][handle];
  endfunction

  function automatic int references_held();
    int total = 0;
    for (int h = 0; h < SLOTS; h++) total += live_total(9'(h));
    return total;
  endfunction

  function automatic logic [511:0] current_row(logic [23:0] conn, bit row);
    logic [24:0] key = {conn, row};
    if (history.exists(key) && history[key].size() > 0) return history[key][$].data;
    return host_pattern(row_address(base, conn, row));
  endfunction

  function automatic bit quiet();
    return acquires_open[0].size() == 0 && acquires_open[1].size() == 0 &&
           reads_open[0].size() == 0 && reads_open[1].size() == 0;
  endfunction

  function automatic void clear_wb_failed(logic [23:0] conn);
    wb_failed.delete(conn);
  endfunction

  // ==========================================================================
  // Edge process
  // ==========================================================================

  always @(posedge core_clk) begin
    bit in_core_reset;
    cycle <= cycle + 1;
    in_core_reset = !core_rst_n || !host_rst_n;

    // The reset may pass two registers, so ports settle by the fifth edge.
    if (in_core_reset) begin
      if (core_reset_edges >= 4) check_quiet_ports();
      core_reset();
      if (!host_rst_n) host_reset();
      core_reset_edges <= core_reset_edges + 1;
      started          <= 1'b1;
    end else begin
      core_reset_edges <= 0;
      if (started) begin
        check_holds();
        for (int e = 0; e < 2; e++) acquire_response(e);
        for (int e = 0; e < 2; e++) read_response(e);
        for (int e = 0; e < 2; e++) row_update(e);
        for (int e = 0; e < 2; e++) read_request(e);
        for (int e = 0; e < 2; e++) release_request(e);
        for (int e = 0; e < 2; e++) acquire_request(e);
        hints();
      end
    end

    if (started && host_rst_n) begin
      read_address();
      read_data();
      write_address();
      write_data();
      write_response();
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic check_quiet_ports();
    if (sched_hint_ready || parse_hint_ready)
      fail("hint ready high during core reset");
    if (tx_acq_req_ready || tx_acq_rsp_valid || tx_acq_rel_ready || tx_rd_req_ready ||
        tx_rd_rsp_valid || tx_wr_ready)
      fail("TX port valid or ready high during core reset");
    if (rx_acq_req_ready || rx_acq_rsp_valid || rx_acq_rel_ready || rx_rd_req_ready ||
        rx_rd_rsp_valid || rx_wr_ready)
      fail("RX port valid or ready high during core reset");
  endtask

  // Dirty rows are dropped, so a written connection may come back with its
  // older host copy.
  task automatic core_reset();
    last_core_reset = cycle;
    for (int e = 0; e < 2; e++) begin
      acquires_open[e].delete();
      reads_open[e].delete();
      read_second_row[e]  = 0;
      rsp_waiting_prev[e] = 0;
      rd_waiting_prev[e]  = 0;
    end
    for (int h = 0; h < SLOTS; h++) begin
      live[0][h] = 0;
      live[1][h] = 0;
    end
    for (int i = 0; i < 32; i++) begin
      if (fetches[i].open) fetches[i].stale = 1;
    end
    foreach (history[key]) begin
      if (history[key].size() > 1 || (history[key].size() == 1 &&
          history[key][0].writer != WRITER_FILL))
        uncertain[key] = 1;
    end
  endtask

  task automatic host_reset();
    for (int i = 0; i < 32; i++) fetches[i].open = 0;
    write_order.delete();
    write_second_beat = 0;
    wb_failed.delete();
    ar_shown = 0;
  endtask

  task automatic check_holds();
    logic [33:0]  payload;
    logic [512:0] row_payload;
    for (int e = 0; e < 2; e++) begin
      payload     = e == 0 ? {tx_acq_rsp_conn_id, tx_acq_rsp_handle, tx_acq_rsp_error}
                           : {rx_acq_rsp_conn_id, rx_acq_rsp_handle, rx_acq_rsp_error};
      row_payload = e == 0 ? {tx_rd_rsp_row, tx_rd_rsp_data} : {rx_rd_rsp_row, rx_rd_rsp_data};
      if (rsp_waiting_prev[e] && (!(e == 0 ? tx_acq_rsp_valid : rx_acq_rsp_valid) ||
                                  payload != rsp_payload_prev[e]))
        fail($sformatf("%s acquire response changed before it was taken", engine_name(e)));
      if (rd_waiting_prev[e] && (!(e == 0 ? tx_rd_rsp_valid : rx_rd_rsp_valid) ||
                                 row_payload != rd_payload_prev[e]))
        fail($sformatf("%s read beat changed before it was taken", engine_name(e)));
      rsp_waiting_prev[e] = e == 0 ? tx_acq_rsp_valid && !tx_acq_rsp_ready
                                   : rx_acq_rsp_valid && !rx_acq_rsp_ready;
      rd_waiting_prev[e]  = e == 0 ? tx_rd_rsp_valid && !tx_rd_rsp_ready
                                   : rx_rd_rsp_valid && !rx_rd_rsp_ready;
      rsp_payload_prev[e] = payload;
      rd_payload_prev[e]  = row_payload;
    end
  endtask

  // ==========================================================================
  // Acquire responses
  // ==========================================================================

  task automatic acquire_response(int engine);
    logic [23:0] conn;
    logic [8:0]  handle;
    logic        error;
    int          match;
    bit          error_due;
    longint      fetched_after;
    bit          same_pairing;
    logic [8:0]  previous;

    if (engine == 0 && !(tx_acq_rsp_valid && tx_acq_rsp_ready)) return;
    if (engine == 1 && !(rx_acq_rsp_valid && rx_acq_rsp_ready)) return;
    conn   = engine == 0 ? tx_acq_rsp_conn_id : rx_acq_rsp_conn_id;
    handle = engine == 0 ? tx_acq_rsp_handle : rx_acq_rsp_handle;
    error  = engine == 0 ? tx_acq_rsp_error : rx_acq_rsp_error;
    acquire_answers++;
    if (trace)
      $display("%0d %s answer conn %h handle %h error %0d", cycle, engine_name(engine), conn,
               handle, error);

    match = -1;
    foreach (acquires_open[engine][i]) begin
      if (match < 0 && acquires_open[engine][i].conn == conn) match = i;
    end
    if (match < 0)
      fail($sformatf("%s answer for connection %h, which has no open acquire",
                     engine_name(engine), conn));
    acquires_open[engine].delete(match);

    error_due = read_error.exists(conn) || wb_failed.exists(conn);
    if (error) begin
      if (!error_due)
        fail($sformatf("%s answer for connection %h carries an error that nothing caused",
                       engine_name(engine), conn));
      if (handle != '0)
        fail($sformatf("%s error answer for %h carries handle %h instead of 0",
                       engine_name(engine), conn, handle));
      return;
    end
    if (error_due)
      fail($sformatf("%s answer for connection %h has no error, but its %s", engine_name(engine),
                     conn, read_error.exists(conn) ? "fetch returns SLVERR"
                                                   : "write-back failed"));

    if (handle[6:0] != set_of(conn))
      fail($sformatf("handle %h for connection %h is not in set %h", handle, conn,
                     set_of(conn)));
    if (way_of(handle) >= WAYS)
      fail($sformatf("handle %h names a way beyond %0d", handle, WAYS - 1));
    if (live_total(handle) > 0 && handle_conn[handle] != conn)
      fail($sformatf("handle %h given to connection %h while an engine holds it for %h",
                     handle, conn, handle_conn[handle]));
    if (conn_handle.exists(conn)) begin
      previous = conn_handle[conn];
      if (previous != handle && live_total(previous) > 0 && handle_conn[previous] == conn)
        fail($sformatf("connection %h answered with handle %h while held in handle %h", conn,
                       handle, previous));
    end
    if (live_total(handle) + 1 > MAX_COUNT)
      fail($sformatf("handle %h answered beyond a count of %0d", handle, MAX_COUNT));

    // A new pairing of handle and connection needs a fetch made after the
    // slot's last use by another connection and after any core reset.
    same_pairing = handle_mapped[handle] && handle_conn[handle] == conn &&
                   conn_handle.exists(conn) && conn_handle[conn] == handle &&
                   handle_answered[handle] > last_core_reset;
    fetched_after = last_core_reset;
    if (handle_mapped[handle] && handle_conn[handle] != conn &&
        handle_answered[handle] > fetched_after)
      fetched_after = handle_answered[handle];
    if (conn_handle.exists(conn) && conn_handle[conn] != handle &&
        conn_answered[conn] > fetched_after)
      fetched_after = conn_answered[conn];
    if (!same_pairing && (!fill_cycle.exists({conn, 1'b0}) || !fill_cycle.exists({conn, 1'b1}) ||
                          fill_cycle[{conn, 1'b0}] <= fetched_after ||
                          fill_cycle[{conn, 1'b1}] <= fetched_after))
      fail($sformatf("%s answer gives handle %h to connection %h without a fetch of both rows",
                     engine_name(engine), handle, conn));

    live[engine][handle]++;
    handle_conn[handle]     = conn;
    handle_mapped[handle]   = 1;
    handle_answered[handle] = cycle;
    conn_handle[conn]       = handle;
    conn_answered[conn]     = cycle;
  endtask

  // ==========================================================================
  // Read responses
  // ==========================================================================

  task automatic read_response(int engine);
    bit           row;
    logic [511:0] data;
    read_t        read;
    logic [24:0]  key;
    logic [25:0]  seen_key;
    int unsigned  floor;
    int           found;
    entry_t       rows[$];

    if (engine == 0 && !(tx_rd_rsp_valid && tx_rd_rsp_ready)) return;
    if (engine == 1 && !(rx_rd_rsp_valid && rx_rd_rsp_ready)) return;
    row  = engine == 0 ? tx_rd_rsp_row : rx_rd_rsp_row;
    data = engine == 0 ? tx_rd_rsp_data : rx_rd_rsp_data;

    if (reads_open[engine].size() == 0)
      fail($sformatf("%s read beat without an open read", engine_name(engine)));
    read = reads_open[engine][0];
    if (row != read_second_row[engine])
      fail($sformatf("%s read of handle %h returns row %0d out of turn", engine_name(engine),
                     read.handle, row));

    key      = {read.conn, row};
    seen_key = {1'(engine), read.conn, row};
    if (!history.exists(key) || history[key].size() == 0)
      fail($sformatf("%s read of connection %h row %0d, which was never filled",
                     engine_name(engine), read.conn, row));

    // oldest acceptable update
    rows  = history[key];
    floor = rows[0].serial;
    foreach (rows[i]) begin
      if ((rows[i].writer == engine && rows[i].cycle <= read.cycle) ||
          rows[i].cycle < read.cycle - CROSS_ENGINE_WINDOW)
        floor = rows[i].serial;
    end
    if (seen.exists(seen_key) && seen[seen_key] > floor) floor = seen[seen_key];

    found = -1;
    foreach (rows[i]) begin
      if (rows[i].data == data) found = i;
    end
    if (found < 0)
      fail($sformatf("%s read of handle %h (connection %h) row %0d returns data %h that was never written to it",
                     engine_name(engine), read.handle, read.conn, row, data[511:416]));
    if (rows[found].serial < floor)
      fail($sformatf("%s read of handle %h (connection %h) row %0d returns a stale row (update %0d, expected %0d or later)",
                     engine_name(engine), read.handle, read.conn, row, rows[found].serial, floor));
    seen[seen_key] = rows[found].serial;
    if (trace)
      $display("%0d %s read of handle %h row %0d returns serial %0d", cycle, engine_name(engine),
               read.handle, row, rows[found].serial);

    if (row) begin
      void'(reads_open[engine].pop_front());
      read_second_row[engine] = 0;
    end else begin
      read_second_row[engine] = 1;
    end
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================

  task automatic row_update(int engine);
    logic [8:0]  handle;
    bit          row;
    logic [24:0] key;
    entry_t      entry;

    if (engine == 0 && !(tx_wr_valid && tx_wr_ready)) return;
    if (engine == 1 && !(rx_wr_valid && rx_wr_ready)) return;
    handle = engine == 0 ? tx_wr_handle : rx_wr_handle;
    row    = engine == 0 ? tx_wr_row : rx_wr_row;
    if (live[engine][handle] == 0)
      fail($sformatf("%s updates handle %h without holding it", engine_name(engine), handle));

    key          = {handle_conn[handle], row};
    entry.cycle  = cycle;
    entry.writer = engine;
    entry.data   = engine == 0 ? tx_wr_data : rx_wr_data;
    serial++;
    if (trace)
      $display("%0d %s update handle %h row %0d serial %0d", cycle, engine_name(engine), handle,
               row, serial);
    entry.serial = serial;
    history[key].push_back(entry);
    while (history[key].size() > 64 && history[key][1].cycle < cycle - HISTORY_KEEP)
      void'(history[key].pop_front());
  endtask

  task automatic read_request(int engine);
    read_t read;
    if (engine == 0 && !(tx_rd_req_valid && tx_rd_req_ready)) return;
    if (engine == 1 && !(rx_rd_req_valid && rx_rd_req_ready)) return;
    read.handle = engine == 0 ? tx_rd_req_handle : rx_rd_req_handle;
    read.conn   = handle_conn[read.handle];
    read.cycle  = cycle;
    if (trace) $display("%0d %s read handle %h", cycle, engine_name(engine), read.handle);
    if (live[engine][read.handle] == 0)
      fail($sformatf("%s reads handle %h without holding it", engine_name(engine), read.handle));
    reads_open[engine].push_back(read);
  endtask

  task automatic release_request(int engine);
    logic [8:0] handle;
    if (engine == 0 && !(tx_acq_rel_valid && tx_acq_rel_ready)) return;
    if (engine == 1 && !(rx_acq_rel_valid && rx_acq_rel_ready)) return;
    handle = engine == 0 ? tx_acq_rel_handle : rx_acq_rel_handle;
    if (trace) $display("%0d %s release handle %h", cycle, engine_name(engine), handle);
    if (live[engine][handle] > 0) begin
      live[engine][handle]--;
    end else if (release_errors_expected > 0) begin
      release_errors_expected--;
      release_errors_seen++;
    end else begin
      fail($sformatf("%s releases handle %h without holding it", engine_name(engine), handle));
    end
  endtask

  task automatic acquire_request(int engine);
    acquire_t request;
    if (engine == 0 && !(tx_acq_req_valid && tx_acq_req_ready)) return;
    if (engine == 1 && !(rx_acq_req_valid && rx_acq_req_ready)) return;
    request.conn  = engine == 0 ? tx_acq_req_conn_id : rx_acq_req_conn_id;
    request.cycle = cycle;
    if (trace) $display("%0d %s acquire conn %h", cycle, engine_name(engine), request.conn);
    acquires_open[engine].push_back(request);
    requested[request.conn] = 1;
  endtask

  task automatic hints();
    if (sched_hint_valid && sched_hint_ready) begin
      if (trace) $display("%0d scheduler hint conn %h", cycle, sched_hint_conn_id);
      requested[sched_hint_conn_id] = 1;
    end
    if (parse_hint_valid && parse_hint_ready) begin
      if (trace) $display("%0d parser hint conn %h", cycle, parse_hint_conn_id);
      requested[parse_hint_conn_id] = 1;
    end
  endtask

  // ==========================================================================
  // Host reads
  // ==========================================================================

  function automatic bit decode(logic [63:0] address, output logic [23:0] conn, output bit row);
    logic [63:0] offset;
    offset = address - base;
    conn   = offset[30:7];
    row    = offset[6];
    return offset[63:31] == '0 && offset[5:0] == '0;
  endfunction

  function automatic bit held(logic [23:0] conn);
    return conn_handle.exists(conn) && handle_conn[conn_handle[conn]] == conn &&
           live_total(conn_handle[conn]) > 0;
  endfunction

  // Reads presented before a core reset have their beats discarded
  task automatic read_address();
    logic [23:0] conn;
    bit          row;

    if (m_axi_arvalid && !ar_shown) begin
      ar_shown    = 1;
      ar_shown_at = cycle;
    end
    if (!(m_axi_arvalid && m_axi_arready)) return;
    ar_shown = 0;

    if (!decode(m_axi_araddr, conn, row)) return;
    if (trace) $display("%0d AR id %0d conn %h row %0d", cycle, m_axi_arid, conn, row);
    if (!requested.exists(conn))
      fail($sformatf("fetch of connection %h, which no engine or hint asked for", conn));
    if (held(conn))
      fail($sformatf("fetch of connection %h while an engine holds it in handle %h", conn,
                     conn_handle[conn]));
    fetches[m_axi_arid].open  = 1;
    fetches[m_axi_arid].stale = ar_shown_at <= last_core_reset;
    fetches[m_axi_arid].conn  = conn;
    fetches[m_axi_arid].row   = row;
  endtask

  task automatic read_data();
    fetch_t      fetch;
    logic [24:0] key;
    entry_t      entry;

    if (!(m_axi_rvalid && m_axi_rready)) return;
    fetch = fetches[m_axi_rid];
    if (trace)
      $display("%0d R id %0d resp %0d data %h", cycle, m_axi_rid, m_axi_rresp, m_axi_rdata[511:480]);
    if (!fetch.open) return;
    fetches[m_axi_rid].open = 0;
    if (fetch.stale || m_axi_rresp != RESP_OKAY) return;

    key = {fetch.conn, fetch.row};
    if (!uncertain.exists(key) && m_axi_rdata != current_row(fetch.conn, fetch.row))
      fail($sformatf("fetch of connection %h row %0d finds an old host copy: the dirty row was not written back first",
                     fetch.conn, fetch.row));
    uncertain.delete(key);

    entry.cycle  = cycle;
    entry.writer = WRITER_FILL;
    entry.data   = m_axi_rdata;
    serial++;
    entry.serial = serial;
    history[key].delete();
    history[key].push_back(entry);
    fill_cycle[key] = cycle;
  endtask

  // ==========================================================================
  // Host writes
  // ==========================================================================

  task automatic write_address();
    logic [23:0] conn;
    bit          row;
    if (!(m_axi_awvalid && m_axi_awready)) return;
    if (!decode(m_axi_awaddr, conn, row)) return;
    if (trace) $display("%0d AW id %0d conn %h", cycle, m_axi_awid, conn);
    if (held(conn))
      fail($sformatf("write-back of connection %h while an engine holds it", conn));
    write_conn[m_axi_awid] = conn;
    write_order.push_back(m_axi_awid);
    writebacks_seen++;
  endtask

  task automatic write_data();
    logic [23:0]  conn;
    logic [24:0]  key;
    bit           known;
    logic [511:0] host_copy;
    entry_t       rows[$];

    if (!(m_axi_wvalid && m_axi_wready)) return;
    if (write_order.size() == 0) return;
    conn = write_conn[write_order[0]];
    key  = {conn, write_second_beat};
    if (trace)
      $display("%0d W conn %h row %0d data %h", cycle, conn, write_second_beat, m_axi_wdata[511:480]);

    if (!uncertain.exists(key)) begin
      if (m_axi_wdata != current_row(conn, write_second_beat))
        fail($sformatf("write-back of connection %h row %0d carries data %h, not its last update",
                       conn, write_second_beat, m_axi_wdata[511:416]));
    end else begin
      known     = 0;
      host_copy = host_pattern(row_address(base, conn, write_second_beat));
      if (history.exists(key)) begin
        rows = history[key];
        foreach (rows[i]) if (rows[i].data == m_axi_wdata) known = 1;
      end
      if (!known && m_axi_wdata != host_copy)
        fail($sformatf("write-back of connection %h row %0d carries data %h that it never held",
                       conn, write_second_beat, m_axi_wdata[511:416]));
    end

    if (write_second_beat) void'(write_order.pop_front());
    write_second_beat = !write_second_beat;
  endtask

  task automatic write_response();
    logic [23:0] conn;
    if (!(m_axi_bvalid && m_axi_bready)) return;
    conn = write_conn[m_axi_bid];
    if (trace) $display("%0d B id %0d conn %h resp %0d", cycle, m_axi_bid, conn, m_axi_bresp);
    if (m_axi_bresp != RESP_OKAY) begin
      wb_failed[conn] = 1;
      uncertain[{conn, 1'b0}] = 1;
      uncertain[{conn, 1'b1}] = 1;
      wb_errors_seen++;
    end
  endtask

endmodule
