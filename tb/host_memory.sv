// ============================================================================
// host_memory.sv    Host memory AXI4 slave with reordering and errors
// ============================================================================

`timescale 1ns/1ps

module host_memory
  import ctx_cache_tb_pkg::*;
(
  input  logic         clk,
  input  logic         host_rst_n,
  input  logic         core_rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [4:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,

  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [4:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,

  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // ==========================================================================
  // Settings, changed by the test between cycles
  // ==========================================================================

  logic [63:0] base         = 64'h0;
  logic [63:0] random_state = 64'h0123_4567_89AB_CDEF;

  int r_delay_min  = 2;
  int r_delay_max  = 24;
  int b_delay_min  = 2;
  int b_delay_max  = 24;
  int ar_ready_pct = 100;
  int aw_ready_pct = 100;
  int w_ready_pct  = 100;
  int r_valid_pct  = 100;
  int b_valid_pct  = 100;

  bit hold_r              = 0;
  bit hold_stale          = 0;
  bit hold_b              = 0;
  bit hold_aw             = 0;
  bit w_stall_after_first = 0;

  bit read_error     [logic [63:0]];
  bit write_error    [logic [63:0]];
  bit hold_r_address [logic [63:0]];
  bit hold_b_address [logic [63:0]];
  int extra_r_delay  [logic [63:0]];

  logic [511:0] memory [logic [63:0]];

  // ==========================================================================
  // Counters read by the test
  // ==========================================================================

  int ar_count         = 0;
  int aw_count         = 0;
  int w_beat_count     = 0;
  int reads_open       = 0;
  int reads_open_max   = 0;
  int writes_open      = 0;
  int b_error_count    = 0;
  int stale_beats      = 0;

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  typedef struct {
    logic [4:0]   id;
    logic [63:0]  address;
    logic [511:0] data;
    logic [1:0]   resp;
    longint       due;
    bit           stale;
  } response_t;

  typedef struct {
    logic [4:0]  id;
    logic [63:0] address;
  } write_address_t;

  response_t      read_list[$];
  response_t      write_list[$];
  response_t      read_shown;
  response_t      write_shown;
  write_address_t aw_waiting[$];

  bit           ar_busy [32];
  bit           aw_busy [32];
  int           writes_in_flight [logic [63:0]];
  bit           w_second_beat = 0;
  logic [511:0] w_first_data  = '0;

  longint cycle           = 0;
  int     reset_edges     = 0;
  longint last_core_reset = -1;
  bit     ar_shown        = 0;
  longint ar_shown_at     = 0;

  // previous samples for the hold rules
  bit          ar_waiting_prev = 0;
  logic [4:0]  arid_prev       = '0;
  logic [63:0] araddr_prev     = '0;
  bit          aw_waiting_prev = 0;
  logic [4:0]  awid_prev       = '0;
  logic [63:0] awaddr_prev     = '0;
  bit          w_waiting_prev  = 0;
  logic [511:0] wdata_prev     = '0;

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    bvalid  = 1'b0;
    bid     = '0;
    bresp   = '0;
    arready = 1'b0;
    rvalid  = 1'b0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 1'b0;
    for (int i = 0; i < 32; i++) begin
      ar_busy[i] = 0;
      aw_busy[i] = 0;
    end
  end

  task automatic fail(string message);
    $display("BENCH FAIL host memory, cycle %0d: %s", cycle, message);
    $finish;
  endtask

  // ==========================================================================
  // Test access
  // ==========================================================================

  function automatic logic [511:0] peek(logic [63:0] address);
    if (memory.exists(address)) return memory[address];
    return host_pattern(address);
  endfunction

  function automatic bit decode(logic [63:0] address, output logic [23:0] conn);
    logic [63:0] offset;
    offset = address - base;
    conn   = offset[30:7];
    return offset[63:31] == '0 && offset[5:0] == '0;
  endfunction

  function automatic bit idle();
    return read_list.size() == 0 && write_list.size() == 0 && !rvalid && !bvalid &&
           aw_waiting.size() == 0;
  endfunction

  // ==========================================================================
  // Channel process
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!host_rst_n) begin
      if (reset_edges >= 4 && (awvalid || wvalid || arvalid || bready || rready))
        fail("m_axi valid or ready output high during host reset");
      read_list.delete();
      write_list.delete();
      aw_waiting.delete();
      writes_in_flight.delete();
      for (int i = 0; i < 32; i++) begin
        ar_busy[i] = 0;
        aw_busy[i] = 0;
      end
      w_second_beat   = 0;
      ar_shown        = 0;
      reads_open      = 0;
      writes_open     = 0;
      ar_waiting_prev = 0;
      aw_waiting_prev = 0;
      w_waiting_prev  = 0;
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      rvalid  <= 1'b0;
      bvalid  <= 1'b0;
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
      if (!core_rst_n) core_reset();
      check_holds();
      read_address();
      write_address();
      write_data();
      read_response();
      write_response();
      ar_waiting_prev = arvalid && !arready;
      arid_prev       = arid;
      araddr_prev     = araddr;
      aw_waiting_prev = awvalid && !awready;
      awid_prev       = awid;
      awaddr_prev     = awaddr;
      w_waiting_prev  = wvalid && !wready;
      wdata_prev      = wdata;
    end
  end

  // Reads presented before a core reset get data that no fill may use
  task automatic core_reset();
    last_core_reset = cycle;
    foreach (read_list[i]) begin
      read_list[i].stale = 1;
      read_list[i].data  = stale_pattern(read_list[i].address);
    end
  endtask

  // Valid and payload are held until accepted, through a core reset as well.
  task automatic check_holds();
    if (ar_waiting_prev && (!arvalid || arid != arid_prev || araddr != araddr_prev))
      fail("AR valid or payload changed before it was accepted");
    if (aw_waiting_prev && (!awvalid || awid != awid_prev || awaddr != awaddr_prev))
      fail("AW valid or payload changed before it was accepted");
    if (w_waiting_prev && (!wvalid || wdata != wdata_prev))
      fail("W valid or data changed before it was accepted");
  endtask

  // ==========================================================================
  // AR channel
  // ==========================================================================

  task automatic read_address();
    logic [23:0] conn;
    response_t   entry;
    int          delay;
    logic [63:0] burst;

    if (arvalid && !ar_shown) begin
      ar_shown    = 1;
      ar_shown_at = cycle;
    end

    if (arvalid && arready) begin
      if (arlen != 8'd0 || arsize != 3'b110 || arburst != 2'b01 || arcache != 4'b0011 ||
          arprot != 3'b000)
        fail($sformatf("AR attributes len %0d size %0d burst %0d cache %0d prot %0d",
                       arlen, arsize, arburst, arcache, arprot));
      if (ar_busy[arid])
        fail($sformatf("ARID %0d reused before its R beat", arid));
      if (!decode(araddr, conn))
        fail($sformatf("AR address %h is not a context row", araddr));
      burst = araddr & ~64'h7F;
      if (writes_in_flight.exists(burst) && writes_in_flight[burst] > 0)
        fail($sformatf("fetch of connection %h while its write-back waits for B", conn));

      ar_shown      = 0;
      ar_busy[arid] = 1;
      ar_count++;
      reads_open++;
      if (reads_open > reads_open_max) reads_open_max = reads_open;

      delay = random_range(random_state, r_delay_min, r_delay_max);
      if (extra_r_delay.exists(araddr)) delay += extra_r_delay[araddr];
      entry.id      = arid;
      entry.address = araddr;
      entry.data    = peek(araddr);
      entry.resp    = RESP_OKAY;
      entry.due     = cycle + longint'(delay);
      entry.stale   = ar_shown_at <= last_core_reset;
      if (read_error.exists(araddr)) begin
        entry.resp = RESP_SLVERR;
        entry.data = {16{next_random(random_state)}};
      end
      if (entry.stale) entry.data = stale_pattern(araddr);
      read_list.push_back(entry);
    end

    arready <= random_percent(random_state, ar_ready_pct);
  endtask

  // ==========================================================================
  // R channel
  // ==========================================================================

  task automatic read_response();
    int candidates[$];
    int pick;

    if (rvalid && rready) begin
      ar_busy[read_shown.id] = 0;
      reads_open--;
      if (read_shown.stale) stale_beats++;
    end

    if (rvalid && !rready) return;

    foreach (read_list[i]) begin
      if (read_list[i].due <= cycle && !hold_r && !hold_r_address.exists(read_list[i].address) &&
          !(hold_stale && read_list[i].stale))
        candidates.push_back(i);
    end
    if (candidates.size() == 0 || !random_percent(random_state, r_valid_pct)) begin
      rvalid <= 1'b0;
      rid    <= 5'(next_random(random_state));
      rdata  <= {16{next_random(random_state)}};
      rresp  <= 2'(next_random(random_state));
      rlast  <= 1'(next_random(random_state));
      return;
    end

    pick       = candidates[random_range(random_state, 0, candidates.size() - 1)];
    read_shown = read_list[pick];
    read_list.delete(pick);
    rvalid <= 1'b1;
    rid    <= read_shown.id;
    rdata  <= read_shown.data;
    rresp  <= read_shown.resp;
    rlast  <= 1'b1;
  endtask

  // ==========================================================================
  // AW channel
  // ==========================================================================

  task automatic write_address();
    logic [23:0]    conn;
    write_address_t entry;

    if (awvalid && awready) begin
      if (awlen != 8'd1 || awsize != 3'b110 || awburst != 2'b01 || awcache != 4'b0011 ||
          awprot != 3'b000)
        fail($sformatf("AW attributes len %0d size %0d burst %0d cache %0d prot %0d",
                       awlen, awsize, awburst, awcache, awprot));
      if (awid > 5'd7)
        fail($sformatf("AWID %0d is not a write-back entry", awid));
      if (aw_busy[awid])
        fail($sformatf("AWID %0d reused before its B response", awid));
      if (!decode(awaddr, conn) || awaddr[6:0] != base[6:0])
        fail($sformatf("AW address %h is not a context", awaddr));

      aw_busy[awid] = 1;
      aw_count++;
      writes_open++;
      if (!writes_in_flight.exists(awaddr)) writes_in_flight[awaddr] = 0;
      writes_in_flight[awaddr]++;
      entry.id      = awid;
      entry.address = awaddr;
      aw_waiting.push_back(entry);
    end

    awready <= !hold_aw && random_percent(random_state, aw_ready_pct);
  endtask

  // ==========================================================================
  // W channel
  // ==========================================================================

  // W is taken only behind an accepted AW, so beats always match a burst.
  task automatic write_data();
    response_t entry;
    int        delay;

    if (wvalid && !w_second_beat && aw_waiting.size() == 0 && !awvalid)
      fail("W beat presented before its AW");

    if (wvalid && wready) begin
      if (aw_waiting.size() == 0)
        fail("W beat without a write address");
      if (wstrb != '1)
        fail($sformatf("WSTRB %h is not all ones", wstrb));
      if (wlast != w_second_beat)
        fail($sformatf("WLAST %0d on beat %0d", wlast, w_second_beat));
      w_beat_count++;

      if (!w_second_beat) begin
        w_first_data  = wdata;
        w_second_beat = 1;
      end else begin
        entry.id      = aw_waiting[0].id;
        entry.address = aw_waiting[0].address;
        entry.resp    = RESP_OKAY;
        if (write_error.exists(entry.address)) begin
          entry.resp = RESP_SLVERR;
        end else begin
          memory[entry.address]         = w_first_data;
          memory[entry.address + 64'd64] = wdata;
        end
        delay     = random_range(random_state, b_delay_min, b_delay_max);
        entry.due = cycle + longint'(delay);
        write_list.push_back(entry);
        void'(aw_waiting.pop_front());
        w_second_beat = 0;
      end
    end

    wready <= aw_waiting.size() > 0 && !(w_stall_after_first && w_second_beat) &&
              random_percent(random_state, w_ready_pct);
  endtask

  // ==========================================================================
  // B channel
  // ==========================================================================

  task automatic write_response();
    int candidates[$];
    int pick;

    if (bvalid && bready) begin
      aw_busy[write_shown.id] = 0;
      writes_open--;
      writes_in_flight[write_shown.address]--;
      if (write_shown.resp != RESP_OKAY) b_error_count++;
    end

    if (bvalid && !bready) return;

    foreach (write_list[i]) begin
      if (write_list[i].due <= cycle && !hold_b && !hold_b_address.exists(write_list[i].address))
        candidates.push_back(i);
    end
    if (candidates.size() == 0 || !random_percent(random_state, b_valid_pct)) begin
      bvalid <= 1'b0;
      bid    <= 5'(next_random(random_state));
      bresp  <= 2'(next_random(random_state));
      return;
    end

    pick        = candidates[random_range(random_state, 0, candidates.size() - 1)];
    write_shown = write_list[pick];
    write_list.delete(pick);
    bvalid <= 1'b1;
    bid    <= write_shown.id;
    bresp  <= write_shown.resp;
  endtask

endmodule
