// ============================================================================
// engine_agent.sv    TX or RX engine driver for one engine port
// ============================================================================

`timescale 1ns/1ps

module engine_agent
  import ctx_cache_tb_pkg::*;
#(
  parameter int ENGINE = ENGINE_TX
) (
  input  logic         clk,
  input  logic         core_reset,

  output logic         acq_req_valid,
  input  logic         acq_req_ready,
  output logic [23:0]  acq_req_conn_id,
  input  logic         acq_rsp_valid,
  output logic         acq_rsp_ready,
  input  logic [23:0]  acq_rsp_conn_id,
  input  logic [8:0]   acq_rsp_handle,
  input  logic         acq_rsp_error,
  output logic         acq_rel_valid,
  input  logic         acq_rel_ready,
  output logic [8:0]   acq_rel_handle,

  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [8:0]   rd_req_handle,
  input  logic         rd_rsp_valid,
  output logic         rd_rsp_ready,
  input  logic         rd_rsp_row,
  input  logic [511:0] rd_rsp_data,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [8:0]   wr_handle,
  output logic         wr_row,
  output logic [511:0] wr_data
);

  // ==========================================================================
  // Commands and logs
  // ==========================================================================

  typedef struct {
    logic [8:0]   handle;
    logic         row;
    logic [511:0] data;
  } write_t;

  typedef struct {
    logic [23:0] conn;
    longint      cycle;
  } request_t;

  typedef struct {
    logic [8:0] handle;
    longint     cycle;
  } read_request_t;

  typedef struct {
    logic [8:0] handle;
    int         reads_before;
    int         writes_before;
  } release_t;

  logic [23:0]     acquire_queue[$];
  release_t        release_queue[$];
  logic [8:0]      read_queue[$];
  write_t          write_queue[$];

  acquire_result_t acquire_log[$];
  read_result_t    read_log[$];

  request_t        acquires_open[$];
  read_request_t   reads_open[$];

  // response ready held high (0), held low (1) or random (2)
  int acq_rsp_mode = 0;
  int rd_rsp_mode  = 0;
  int ready_pct    = 60;

  longint cycle           = 0;
  int     releases_taken  = 0;
  int     reads_taken     = 0;
  int     writes_taken    = 0;
  int     rows_received   = 0;
  int     answers         = 0;
  int     reads_pushed    = 0;
  int     writes_pushed   = 0;
  longint last_write_at   = -1;
  longint last_read_at    = -1;

  logic [63:0] random_state = 64'h0BAD_5EED_0000_0001 + 64'(ENGINE);

  bit           acq_shown      = 0;
  longint       acq_shown_at   = 0;
  bit           rd_shown       = 0;
  longint       rd_shown_at    = 0;
  bit           rd_second_row  = 0;
  logic [511:0] rd_first_data  = '0;
  int           rd_latency     = 0;

  initial begin
    acq_req_valid   = 1'b0;
    acq_req_conn_id = '0;
    acq_rsp_ready   = 1'b1;
    acq_rel_valid   = 1'b0;
    acq_rel_handle  = '0;
    rd_req_valid    = 1'b0;
    rd_req_handle   = '0;
    rd_rsp_ready    = 1'b1;
    wr_valid        = 1'b0;
    wr_handle       = '0;
    wr_row          = 1'b0;
    wr_data         = '0;
  end

  task automatic fail(string message);
    $display("BENCH FAIL %s engine, cycle %0d: %s", ENGINE == ENGINE_TX ? "TX" : "RX", cycle,
             message);
    $finish;
  endtask

  // ==========================================================================
  // Test access
  // ==========================================================================

  function automatic void acquire(logic [23:0] conn);
    acquire_queue.push_back(conn);
  endfunction

  // A release waits until every earlier read and update has been accepted.
  function automatic void release_handle(logic [8:0] handle);
    release_t entry;
    entry.handle        = handle;
    entry.reads_before  = reads_pushed;
    entry.writes_before = writes_pushed;
    release_queue.push_back(entry);
  endfunction

  function automatic void read(logic [8:0] handle);
    read_queue.push_back(handle);
    reads_pushed++;
  endfunction

  function automatic void write(logic [8:0] handle, bit row, logic [511:0] data);
    write_t entry;
    entry.handle = handle;
    entry.row    = row;
    entry.data   = data;
    write_queue.push_back(entry);
    writes_pushed++;
  endfunction

  function automatic bit quiet();
    return acquire_queue.size() == 0 && release_queue.size() == 0 && read_queue.size() == 0 &&
           write_queue.size() == 0 && !acq_req_valid && !acq_rel_valid && !rd_req_valid &&
           !wr_valid && acquires_open.size() == 0 && reads_open.size() == 0;
  endfunction

  function automatic int acquires_waiting();
    return acquires_open.size() + acquire_queue.size() + (acq_req_valid ? 1 : 0);
  endfunction

  // ==========================================================================
  // Channel process
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (core_reset) begin
      // Requests taken before the reset are void, and no handle survives it.
      acquires_open.delete();
      reads_open.delete();
      acquire_log.delete();
      release_queue.delete();
      read_queue.delete();
      write_queue.delete();
      acq_shown     = 0;
      rd_shown      = 0;
      rd_second_row = 0;
      reads_pushed  = reads_taken;
      writes_pushed = writes_taken;
      acq_rel_valid <= 1'b0;
      rd_req_valid  <= 1'b0;
      wr_valid      <= 1'b0;
      scramble_release();
      scramble_read();
      scramble_write();
      if (!acq_req_valid) acquire_load();
      drive_ready();
    end else begin
      acquire_channel();
      release_channel();
      read_channel();
      write_channel();
      acquire_response();
      read_response();
      drive_ready();
    end
  end

  task automatic drive_ready();
    case (acq_rsp_mode)
      0:       acq_rsp_ready <= 1'b1;
      1:       acq_rsp_ready <= 1'b0;
      default: acq_rsp_ready <= random_percent(random_state, ready_pct);
    endcase
    case (rd_rsp_mode)
      0:       rd_rsp_ready <= 1'b1;
      1:       rd_rsp_ready <= 1'b0;
      default: rd_rsp_ready <= random_percent(random_state, ready_pct);
    endcase
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================

  task automatic acquire_channel();
    request_t entry;
    if (acq_req_valid && acq_req_ready) begin
      entry.conn  = acq_req_conn_id;
      entry.cycle = cycle;
      acquires_open.push_back(entry);
    end
    if (acq_req_valid && !acq_req_ready) return;
    acquire_load();
  endtask

  // An acquire may wait at the port through a core reset.
  task automatic acquire_load();
    if (acquire_queue.size() > 0) begin
      acq_req_valid   <= 1'b1;
      acq_req_conn_id <= acquire_queue.pop_front();
    end else begin
      acq_req_valid   <= 1'b0;
      acq_req_conn_id <= 24'(next_random(random_state));
    end
  endtask

  // Payloads carry noise while valid is low, so that nothing may take them
  // without a transfer
  task automatic scramble_release();
    acq_rel_handle <= 9'(next_random(random_state));
  endtask

  task automatic scramble_read();
    rd_req_handle <= 9'(next_random(random_state));
  endtask

  task automatic scramble_write();
    wr_handle <= 9'(next_random(random_state));
    wr_row    <= 1'(next_random(random_state));
    wr_data   <= {16{next_random(random_state)}};
  endtask

  task automatic release_channel();
    if (acq_rel_valid && acq_rel_ready) releases_taken++;
    if (acq_rel_valid && !acq_rel_ready) return;
    if (release_queue.size() > 0 &&
        reads_taken >= release_queue[0].reads_before &&
        writes_taken >= release_queue[0].writes_before) begin
      acq_rel_valid  <= 1'b1;
      acq_rel_handle <= release_queue.pop_front().handle;
    end else begin
      acq_rel_valid <= 1'b0;
      scramble_release();
    end
  endtask

  task automatic read_channel();
    read_request_t entry;
    if (rd_req_valid && rd_req_ready) begin
      entry.handle = rd_req_handle;
      entry.cycle  = cycle;
      reads_open.push_back(entry);
      reads_taken++;
      last_read_at = cycle;
    end
    if (rd_req_valid && !rd_req_ready) return;
    if (read_queue.size() > 0) begin
      rd_req_valid  <= 1'b1;
      rd_req_handle <= read_queue.pop_front();
    end else begin
      rd_req_valid <= 1'b0;
      scramble_read();
    end
  endtask

  task automatic write_channel();
    write_t entry;
    if (wr_valid && wr_ready) begin
      writes_taken++;
      last_write_at = cycle;
    end
    if (wr_valid && !wr_ready) return;
    if (write_queue.size() > 0) begin
      entry = write_queue.pop_front();
      wr_valid  <= 1'b1;
      wr_handle <= entry.handle;
      wr_row    <= entry.row;
      wr_data   <= entry.data;
    end else begin
      wr_valid <= 1'b0;
      scramble_write();
    end
  endtask

  // ==========================================================================
  // Responses
  // ==========================================================================

  // Latency runs from the request edge to the first edge with valid high.
  task automatic acquire_response();
    acquire_result_t result;
    int              match;

    if (acq_rsp_valid && !acq_shown) begin
      acq_shown    = 1;
      acq_shown_at = cycle;
    end
    if (!(acq_rsp_valid && acq_rsp_ready)) return;

    match = -1;
    foreach (acquires_open[i]) begin
      if (match < 0 && acquires_open[i].conn == acq_rsp_conn_id) match = i;
    end
    if (match < 0)
      fail($sformatf("acquire response for connection %h that has no open request",
                     acq_rsp_conn_id));

    result.conn    = acq_rsp_conn_id;
    result.handle  = acq_rsp_handle;
    result.error   = acq_rsp_error;
    result.latency = int'(acq_shown_at - acquires_open[match].cycle);
    result.cycle   = cycle;
    acquires_open.delete(match);
    acquire_log.push_back(result);
    answers++;
    acq_shown = 0;
  endtask

  task automatic read_response();
    read_result_t result;

    if (rd_rsp_valid && !rd_shown) begin
      rd_shown    = 1;
      rd_shown_at = cycle;
    end
    if (!(rd_rsp_valid && rd_rsp_ready)) return;
    rd_shown = 0;

    if (reads_open.size() == 0)
      fail("read data beat without an open read");
    if (rd_rsp_row != rd_second_row)
      fail($sformatf("read beat carries row %0d where row %0d is due", rd_rsp_row,
                     rd_second_row));
    rows_received++;

    if (!rd_second_row) begin
      rd_first_data = rd_rsp_data;
      rd_latency    = int'(rd_shown_at - reads_open[0].cycle);
      rd_second_row = 1;
    end else begin
      result.handle  = reads_open[0].handle;
      result.row0    = rd_first_data;
      result.row1    = rd_rsp_data;
      result.latency = rd_latency;
      result.cycle   = cycle;
      read_log.push_back(result);
      void'(reads_open.pop_front());
      rd_second_row = 0;
    end
  endtask

endmodule
