diff -ruN a/model/ctx_model.py b/model/ctx_model.py
--- a/model/ctx_model.py
+++ b/model/ctx_model.py
@@ -20,7 +20,7 @@
 OKAY   = 0b00
 SLVERR = 0b10
 
-ID_VALUE = 0x43584301
+ID_VALUE = 0x43584302
 
 REG_ID             = 0x000
 REG_CONFIG         = 0x004
@@ -42,6 +42,7 @@
 ERROR_FILL      = 1 << 0
 ERROR_WRITEBACK = 1 << 1
 ERROR_RELEASE   = 1 << 2
+ERROR_HOST      = 1 << 3
 
 STATISTICS = {
     REG_STAT_ACQ_HIT:    "acq_hit",
@@ -384,8 +385,11 @@
             self.fetch[arid] = FetchEntry()
             self._retry()
             return
+
+        # a beat for an entry that has no read out is dropped and flagged
         if entry.state != "issued":
-            raise ProtocolError(f"read data for idle ID {arid}")
+            self.error_flags |= ERROR_HOST
+            return
         if rresp == OKAY:
             self.bank[(entry.handle, entry.row)] = data
         self._row_done(arid, okay=(rresp == OKAY))
@@ -418,9 +422,10 @@
             slot.waiters = []
 
     def host_write_response(self, bid, bresp=OKAY):
+        if bid >= WRITEBACK_ENTRIES or self.writeback[bid].state != "pending":
+            self.error_flags |= ERROR_HOST
+            return
         entry = self.writeback[bid]
-        if entry.state != "pending":
-            raise ProtocolError(f"write response for idle ID {bid}")
         if bresp == OKAY:
             self.writeback[bid] = WritebackEntry()
         else:
diff -ruN a/model/test_ctx_model.py b/model/test_ctx_model.py
--- a/model/test_ctx_model.py
+++ b/model/test_ctx_model.py
@@ -5,12 +5,12 @@
 import pytest
 
 from ctx_model import (
-    COUNT_MAX, ERROR_FILL, ERROR_RELEASE, ERROR_WRITEBACK, ID_VALUE, OKAY,
-    REG_CONFIG, REG_CTX_BASE_HI, REG_CTX_BASE_LO, REG_ERROR, REG_ID,
+    COUNT_MAX, ERROR_FILL, ERROR_HOST, ERROR_RELEASE, ERROR_WRITEBACK, ID_VALUE,
+    OKAY, REG_CONFIG, REG_CTX_BASE_HI, REG_CTX_BASE_LO, REG_ERROR, REG_ID,
     REG_STAT_ACQ_HIT, REG_STAT_ACQ_MISS, REG_STAT_CLEAR, REG_STAT_FILL_ERROR,
     REG_STAT_HINT_CLAIM, REG_STAT_HINT_DROP, REG_STAT_WRITEBACK, REG_STATUS,
-    REG_WB_CLEAR, REG_WB_FAILED, REG_WB_FAILED_CONN, SLVERR, ContextCache,
-    ProtocolError, SlotState, make_handle, set_index, split_handle,
+    REG_WB_CLEAR, REG_WB_FAILED, REG_WB_FAILED_CONN, SLVERR, STATISTICS,
+    ContextCache, SlotState, make_handle, set_index, split_handle,
 )
 
 # ----------------------------------------------------------------------------
@@ -321,9 +321,104 @@
     assert cache.reg_read(REG_STAT_FILL_ERROR) == (1, OKAY)
 
 
-def test_unknown_read_id_is_rejected(cache):
-    with pytest.raises(ProtocolError):
-        cache.host_read_data(5, 0)
+# ----------------------------------------------------------------------------
+# Stray host responses
+# ----------------------------------------------------------------------------
+
+def snapshot(cache):
+    slots = [(s.state, s.tag, s.count, s.dirty, tuple(s.landed), s.fault)
+             for row in cache.slots for s in row]
+    fetch = [(e.state, e.handle, e.row, e.conn) for e in cache.fetch]
+    writeback = [(e.state, e.conn, tuple(e.rows)) for e in cache.writeback]
+    stats = {address: cache.reg_read(address) for address in STATISTICS}
+    return slots, fetch, writeback, stats, dict(cache.bank), cache.reg_read(REG_STATUS)
+
+
+def test_stray_read_on_free_entry_only_flags(cache, host):
+    handle = acquire_now(cache, host, "tx", 0x42)
+    before = snapshot(cache)
+    for arid in range(32):
+        cache.host_read_data(arid, 0xBAD, SLVERR)
+    assert snapshot(cache) == before
+    assert cache.reg_read(REG_ERROR) == (ERROR_HOST, OKAY)
+    assert cache.read("tx", handle) == [host.pattern(cache.address(0x42, row)) for row in (0, 1)]
+
+
+def test_stray_read_on_returned_row_keeps_fill(cache, host):
+    cache.acquire("tx", 0x42)
+    first, second = host.outstanding_reads()
+    host.return_read(first)
+    before = snapshot(cache)
+    cache.host_read_data(first, 0xBAD, SLVERR)
+    assert snapshot(cache) == before and cache.take_responses("tx") == []
+    host.return_read(second)
+    (response,) = cache.take_responses("tx")
+    assert not response.error
+    assert cache.read("tx", response.handle) == [host.pattern(cache.address(0x42, row))
+                                                 for row in (0, 1)]
+    assert cache.reg_read(REG_ERROR) == (ERROR_HOST, OKAY)
+
+
+def test_stray_read_on_waiting_fetch_keeps_it_waiting(cache, host):
+    conns, _ = evict_dirty(cache, host)
+    for handle in [make_handle(w, 11) for w in range(4)]:
+        if cache.slot(handle).tag != conns[4]:
+            cache.release("rx", handle)
+    cache.acquire("tx", conns[0])
+    held = [i for i, entry in enumerate(cache.fetch) if entry.state == "held"]
+    assert len(held) == 2 and cache.ar_requests == []
+    before = snapshot(cache)
+    for arid in held:
+        cache.host_read_data(arid, 0xBAD)
+    assert snapshot(cache) == before and cache.ar_requests == []
+    host.answer_write()
+    host.return_reads()
+    (response,) = cache.take_responses("tx")
+    assert cache.read("tx", response.handle)[1] == 0xD1
+    assert cache.reg_read(REG_ERROR) == (ERROR_HOST, OKAY)
+
+
+def test_orphan_read_is_not_stray(cache, host):
+    cache.acquire("tx", 0x200)
+    cache.core_reset()
+    host.return_reads()
+    assert cache.reg_read(REG_ERROR) == (0, OKAY)
+    assert cache.reg_read(REG_STATUS) == (0, OKAY)
+
+
+def test_stray_write_response_only_flags(cache, host):
+    conns, _ = evict_dirty(cache, host)
+    host.answer_write(bresp=SLVERR)
+    cache.reg_write(REG_ERROR, ERROR_WRITEBACK)
+    conns, _ = evict_dirty(cache, host, set_number=12)
+    before = snapshot(cache)
+    for bid in range(32):
+        if bid != 1:
+            cache.host_write_response(bid, SLVERR if bid % 2 else OKAY)
+    assert snapshot(cache) == before
+    assert cache.reg_read(REG_ERROR) == (ERROR_HOST, OKAY)
+    assert cache.reg_read(REG_WB_FAILED) == (0x01, OKAY)
+    host.answer_write()
+    assert cache.writeback_entry(conns[0]) is None
+
+
+def test_host_error_clears_by_writing_one(cache, host):
+    cache.host_read_data(7, 0)
+    cache.reg_write(REG_ERROR, ERROR_FILL | ERROR_WRITEBACK | ERROR_RELEASE)
+    assert cache.reg_read(REG_ERROR) == (ERROR_HOST, OKAY)
+    cache.reg_write(REG_ERROR, ERROR_HOST)
+    assert cache.reg_read(REG_ERROR) == (0, OKAY)
+
+
+def test_host_error_follows_core_and_host_resets(cache):
+    cache.host_write_response(9)
+    cache.ctl_reset()
+    assert cache.reg_read(REG_ERROR) == (ERROR_HOST, OKAY)
+    cache.core_reset()
+    assert cache.reg_read(REG_ERROR) == (0, OKAY)
+    cache.host_read_data(0, 0)
+    cache.host_reset()
+    assert cache.reg_read(REG_ERROR) == (0, OKAY)
 
 
 # ----------------------------------------------------------------------------
@@ -388,6 +483,7 @@
 
 def test_register_reset_values(cache):
     assert cache.reg_read(REG_ID) == (ID_VALUE, OKAY)
+    assert ID_VALUE == 0x4358_4302
     assert cache.reg_read(REG_CONFIG) == (1, OKAY)
     for address in (REG_CTX_BASE_LO, REG_CTX_BASE_HI, REG_ERROR, REG_WB_FAILED):
         assert cache.reg_read(address) == (0, OKAY)
diff -ruN a/rtl/control_regs.sv b/rtl/control_regs.sv
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -48,6 +48,7 @@
   input  logic         ev_fill_error,
   input  logic         ev_wb_error,
   input  logic         ev_release_error,
+  input  logic         ev_host_error,
 
   // failed write-back entries (core_clk)
   input  logic [7:0]   wb_failed,
@@ -56,7 +57,7 @@
   output logic [7:0]   wb_clear_mask
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4358_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h4358_4302;
 
   localparam logic [1:0]  OKAY   = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
@@ -96,7 +97,7 @@
   logic        command_req;
   logic        command_ack;
   logic        command_stat;
-  logic [2:0]  command_error;
+  logic [3:0]  command_error;
   logic        command_wb;
   logic [7:0]  command_wb_mask;
 
@@ -231,13 +232,13 @@
     if (!ctl_rst_n) begin
       command_req     <= 1'b0;
       command_stat    <= 1'b0;
-      command_error   <= 3'd0;
+      command_error   <= 4'd0;
       command_wb      <= 1'b0;
       command_wb_mask <= 8'd0;
     end else if (write_start && write_command) begin
       command_req     <= 1'b1;
       command_stat    <= write_word == WORD_STAT_CLEAR && write_bits[0];
-      command_error   <= write_word == WORD_ERROR ? write_bits[2:0] : 3'd0;
+      command_error   <= write_word == WORD_ERROR ? write_bits[3:0] : 4'd0;
       command_wb      <= write_word == WORD_WB_CLEAR;
       command_wb_mask <= write_bits[7:0];
     end else if (command_req && command_ack) begin
@@ -256,7 +257,7 @@
   logic [31:0] r_data;
   logic [1:0]  r_resp;
 
-  logic [2:0]        error_flags;
+  logic [3:0]        error_flags;
   logic [5:0][31:0]  statistic;
   logic [31:0]       read_value;
   logic              read_mapped;
@@ -271,7 +272,7 @@
       WORD_STAT_CLEAR:  read_value = '0;
       WORD_CTX_BASE_LO: read_value = {ctx_base[31:7], 7'd0};
       WORD_CTX_BASE_HI: read_value = ctx_base[63:32];
-      WORD_ERROR:       read_value = {29'd0, error_flags};
+      WORD_ERROR:       read_value = {28'd0, error_flags};
       WORD_WB_FAILED:   read_value = {24'd0, wb_failed};
       WORD_WB_CLEAR:    read_value = '0;
       default: begin
@@ -354,15 +355,15 @@
   // --------------------------------------------------------------------------
 
   // A new event wins over a clear in the same cycle
-  logic [2:0] error_event;
-  logic [2:0] error_clear;
+  logic [3:0] error_event;
+  logic [3:0] error_clear;
 
-  assign error_event = {ev_release_error, ev_wb_error, ev_fill_error};
-  assign error_clear = command_take ? command_error : 3'd0;
+  assign error_event = {ev_host_error, ev_release_error, ev_wb_error, ev_fill_error};
+  assign error_clear = command_take ? command_error : 4'd0;
 
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
-      error_flags <= 3'd0;
+      error_flags <= 4'd0;
     end else begin
       error_flags <= (error_flags & ~error_clear) | error_event;
     end
diff -ruN a/rtl/ctx_cache.sv b/rtl/ctx_cache.sv
--- a/rtl/ctx_cache.sv
+++ b/rtl/ctx_cache.sv
@@ -206,6 +206,9 @@
   logic         ev_fill_error;
   logic         ev_wb_error;
   logic         ev_release_error;
+  logic         ev_host_error;
+  logic         tracker_host_error;
+  logic         wb_host_error;
 
   // acquire port requests and results
   logic         tx_new_valid;
@@ -315,6 +318,7 @@
   logic         b_valid;
   logic [2:0]   b_id;
   logic         b_error;
+  logic         b_stray;
 
   // fill and write-back read
   logic         fill_valid;
@@ -657,7 +661,8 @@
     .free_one         (tracker_free_one),
     .free_two         (tracker_free_two),
     .freed            (tracker_freed),
-    .busy             (tracker_busy)
+    .busy             (tracker_busy),
+    .ev_host_error    (tracker_host_error)
   );
 
   writeback_unit u_writeback_unit (
@@ -697,10 +702,12 @@
     .b_valid         (b_valid),
     .b_id            (b_id),
     .b_error         (b_error),
+    .b_stray         (b_stray),
     .wb_clear_valid  (wb_clear_valid),
     .wb_clear_mask   (wb_clear_mask),
     .ev_writeback    (ev_writeback),
     .ev_wb_error     (ev_wb_error),
+    .ev_host_error   (wb_host_error),
     .busy            (wb_busy)
   );
 
@@ -758,7 +765,8 @@
     .w_done        (w_done),
     .b_valid       (b_valid),
     .b_id          (b_id),
-    .b_error       (b_error)
+    .b_error       (b_error),
+    .b_stray       (b_stray)
   );
 
   // --------------------------------------------------------------------------
@@ -1009,6 +1017,8 @@
   // Control registers
   // --------------------------------------------------------------------------
 
+  assign ev_host_error = tracker_host_error || wb_host_error;
+
   control_regs u_control_regs (
     .ctl_clk           (ctl_clk),
     .ctl_rst_n         (ctl_rst_n),
@@ -1047,6 +1057,7 @@
     .ev_fill_error     (ev_fill_error),
     .ev_wb_error       (ev_wb_error),
     .ev_release_error  (ev_release_error),
+    .ev_host_error     (ev_host_error),
     .wb_failed         (wb_failed),
     .wb_failed_conn    (wb_conn),
     .wb_clear_valid    (wb_clear_valid),
diff -ruN a/rtl/fetch_tracker.sv b/rtl/fetch_tracker.sv
--- a/rtl/fetch_tracker.sv
+++ b/rtl/fetch_tracker.sv
@@ -49,7 +49,10 @@
   output logic            free_one,
   output logic            free_two,
   output logic            freed,
-  output logic [5:0]      busy
+  output logic [5:0]      busy,
+
+  // stray read data
+  output logic            ev_host_error
 );
 
   // Entry 2p fetches row 0 and entry 2p+1 row 1 of the slot held by pair p.
@@ -355,4 +358,19 @@
     fill_done_error  <= entry_error[2*done_pair] || entry_error[2*done_pair+1];
   end
 
+  // --------------------------------------------------------------------------
+  // Stray read data
+  // --------------------------------------------------------------------------
+
+  // A beat whose entry is neither issued nor draining is dropped by the entry
+  // update and only flagged here. The flag register is held clear by rst_n,
+  // so a beat taken during a core reset is not flagged.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ev_host_error <= 1'b0;
+    end else begin
+      ev_host_error <= r_valid && entry_state[r_id] != ISSUED && entry_state[r_id] != DRAIN;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/host_axi_master.sv b/rtl/host_axi_master.sv
--- a/rtl/host_axi_master.sv
+++ b/rtl/host_axi_master.sv
@@ -72,7 +72,8 @@
   output logic          w_done,
   output logic          b_valid,
   output logic [2:0]    b_id,
-  output logic          b_error
+  output logic          b_error,
+  output logic          b_stray
 );
 
   // --------------------------------------------------------------------------
@@ -274,8 +275,10 @@
   always_ff @(posedge clk) begin
     if (!host_rst_n) begin
       b_valid <= 1'b0;
+      b_stray <= 1'b0;
     end else begin
       b_valid <= m_axi_bvalid && m_axi_bready && m_axi_bid[4:3] == 2'b00;
+      b_stray <= m_axi_bvalid && m_axi_bready && m_axi_bid[4:3] != 2'b00;
     end
   end
 
diff -ruN a/rtl/writeback_unit.sv b/rtl/writeback_unit.sv
--- a/rtl/writeback_unit.sv
+++ b/rtl/writeback_unit.sv
@@ -51,6 +51,7 @@
   input  logic          b_valid,
   input  logic [2:0]    b_id,
   input  logic          b_error,
+  input  logic          b_stray,
 
   // software clear of failed entries
   input  logic          wb_clear_valid,
@@ -59,6 +60,7 @@
   // statistics and status
   output logic          ev_writeback,
   output logic          ev_wb_error,
+  output logic          ev_host_error,
   output logic [3:0]    busy
 );
 
@@ -333,4 +335,20 @@
     buffered_handle <= entry_handle[owner];
   end
 
+  // --------------------------------------------------------------------------
+  // Stray write response
+  // --------------------------------------------------------------------------
+
+  // A response for an entry that does not wait for one changes nothing in
+  // the table and is only flagged, as is one whose ID is 8 or more. The flag
+  // register is held clear by rst_n, so a response taken during a core reset
+  // is not flagged.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ev_host_error <= 1'b0;
+    end else begin
+      ev_host_error <= (b_valid && entry_state[b_id] != WAIT_B) || b_stray;
+    end
+  end
+
 endmodule
diff -ruN a/tb/ctx_cache_tb.sv b/tb/ctx_cache_tb.sv
--- a/tb/ctx_cache_tb.sv
+++ b/tb/ctx_cache_tb.sv
@@ -303,6 +303,24 @@
 
   always @(posedge core_clk) cycle <= cycle + 1;
 
+  // Edges at which a host response was taken, the register slave's B
+  // response was first seen, and a core or host reset ended
+  longint r_taken_edge   = -1;
+  longint b_taken_edge   = -1;
+  longint reg_b_edge     = -1;
+  longint reset_end_edge = -1;
+  bit     reg_b_before   = 0;
+  bit     reset_before   = 0;
+
+  always @(posedge core_clk) begin
+    if (m_axi_rvalid && m_axi_rready) r_taken_edge <= cycle;
+    if (m_axi_bvalid && m_axi_bready) b_taken_edge <= cycle;
+    if (s_axil_bvalid && !reg_b_before) reg_b_edge <= cycle;
+    if (!core_reset && reset_before) reset_end_edge <= cycle;
+    reg_b_before <= s_axil_bvalid;
+    reset_before <= core_reset;
+  end
+
   // ==========================================================================
   // Run state
   // ==========================================================================
@@ -3555,6 +3573,404 @@
 
 
   // ==========================================================================
+  // Stray host responses
+  // ==========================================================================
+
+  task automatic send_stray_read(logic [4:0] id, logic [1:0] resp);
+    int taken = host.stray_r_taken;
+    host.queue_stray_read(id, resp, stray_pattern(id));
+    for (int waited = 0; host.stray_r_taken == taken; waited++) begin
+      if (waited > 200) fail($sformatf("stray R beat with ID %0d not taken", id));
+      wait_cycles(1);
+    end
+  endtask
+
+  task automatic send_stray_write(logic [4:0] id, logic [1:0] resp);
+    int taken = host.stray_b_taken;
+    host.queue_stray_write(id, resp);
+    for (int waited = 0; host.stray_b_taken == taken; waited++) begin
+      if (waited > 200) fail($sformatf("stray B response with ID %0d not taken", id));
+      wait_cycles(1);
+    end
+  endtask
+
+  // ERROR must read host_error alone, which is then cleared for the next case
+  task automatic expect_host_error(string what);
+    wait_cycles(4);
+    reg_expect(REG_ERROR, 32'h8, 32'hFFFF_FFFF, what);
+    reg_write(REG_ERROR, 32'h8);
+    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, what);
+  endtask
+
+  // STATUS, WB_FAILED and the statistics counters
+  task automatic read_counters(ref logic [31:0] values[$]);
+    logic [31:0] data;
+    values.delete();
+    reg_read(REG_STATUS, data);
+    values.push_back(data);
+    reg_read(REG_WB_FAILED, data);
+    values.push_back(data);
+    for (int k = 0; k < 6; k++) begin
+      reg_read(REG_STAT_ACQ_HIT + 12'(4 * k), data);
+      values.push_back(data);
+    end
+  endtask
+
+  task automatic expect_counters(ref logic [31:0] earlier[$], input string what);
+    logic [31:0] later[$];
+    read_counters(later);
+    foreach (earlier[i]) begin
+      if (later[i] != earlier[i])
+        fail($sformatf("%s: register %0d of STATUS, WB_FAILED and the statistics went from %h to %h",
+                       what, i, earlier[i], later[i]));
+    end
+  endtask
+
+  task automatic wait_written(logic [23:0] conn, logic [511:0] row0);
+    for (int waited = 0; host_row(conn, 0) != row0; waited++) begin
+      if (waited > 2000) fail($sformatf("the write-back of connection %h did not reach host memory",
+                                        conn));
+      wait_cycles(1);
+    end
+  endtask
+
+  // ==========================================================================
+  // Run: stray
+  // ==========================================================================
+
+  task automatic test_stray();
+    logic [23:0]     drained;
+    logic [23:0]     waiting;
+    logic [23:0]     split;
+    logic [23:0]     claimer;
+    logic [23:0]     queued_claimer;
+    logic [23:0]     victims[3];
+    logic [511:0]    rows[3];
+    logic [8:0]      handle;
+    logic [8:0]      keep[$];
+    logic [23:0]     failed[$];
+    logic [31:0]     earlier[$];
+    logic [31:0]     data;
+    acquire_result_t result;
+    int              fetches;
+    int              beats;
+    int              strays;
+    int              failed_id;
+    logic [511:0]    waiting_row;
+
+    // Read IDs in every state. One fetch is held across a core reset so
+    // that both its IDs drain, one waits for a write-back of its
+    // connection, and one has row 1 back and row 0 held. Odd IDs get
+    // SLVERR, so the returned row 1 meets an error response.
+    drained = fresh_conn(30);
+    host.hold_r_address[address_of(drained, 0)] = 1;
+    host.hold_r_address[address_of(drained, 1)] = 1;
+    fetches = host.ar_count;
+    acquire(ENGINE_TX, drained);
+    for (int waited = 0; host.ar_count < fetches + 2; waited++) begin
+      if (waited > 300) fail("the held fetch was not sent");
+      wait_cycles(1);
+    end
+    host.hold_stale = 1;
+    pulse_core_reset(8);
+    host.hold_r_address.delete();
+    clear_logs();
+    wait_cycles(8);
+
+    dirty_victim(ENGINE_TX, 31, waiting, waiting_row, keep);
+    host.hold_b_address[address_of(waiting, 0)] = 1;
+    claimer = fresh_conn(31);
+    acquire_wait(ENGINE_RX, claimer, handle);
+    release_handle(ENGINE_RX, handle);
+    for (int waited = 0; host.writes_open == 0; waited++) begin
+      if (waited > 400) fail("the write-back was not sent");
+      wait_cycles(1);
+    end
+    wait_cycles(10);
+    acquire(ENGINE_RX, waiting);
+
+    split = fresh_conn(32);
+    host.hold_r_address[address_of(split, 0)] = 1;
+    acquire(ENGINE_TX, split);
+    for (int waited = 0; !host.arid_of.exists(address_of(split, 1)) ||
+                         host.ar_busy[host.arid_of[address_of(split, 1)]]; waited++) begin
+      if (waited > 300) fail("row 1 of the split fetch did not return");
+      wait_cycles(1);
+    end
+    wait_cycles(8);
+    if (has_answer(ENGINE_RX, waiting) || has_answer(ENGINE_TX, split))
+      fail("an acquire was answered before its fetch ended");
+
+    read_counters(earlier);
+    if (earlier[0][5:0] != 6 || earlier[0][11:8] != 1)
+      fail($sformatf("STATUS reads %h, expected 6 busy tracker entries and 1 write-back",
+                     earlier[0]));
+
+    // one stray beat on every ID without a read out
+    strays = 0;
+    for (int id = 0; id < 32; id++) begin
+      if (host.ar_busy[id]) continue;
+      send_stray_read(5'(id), id % 2 == 1 ? RESP_SLVERR : RESP_OKAY);
+      expect_host_error($sformatf("after a stray R beat with ID %0d", id));
+      strays++;
+    end
+    if (strays != 29) fail($sformatf("%0d stray R beats sent, expected 29", strays));
+    expect_counters(earlier, "after stray R beats");
+    if (has_answer(ENGINE_RX, waiting) || has_answer(ENGINE_TX, split))
+      fail("a stray R beat ended a fetch");
+    foreach (keep[i]) read_drop(ENGINE_TX, keep[i]);
+
+    // The drained beats, the held row and the write response then arrive
+    // as usual and are not flagged.
+    beats = host.stale_beats;
+    host.hold_stale = 0;
+    for (int waited = 0; host.stale_beats - beats < 2; waited++) begin
+      if (waited > 300) fail("the drained beats were not taken");
+      wait_cycles(1);
+    end
+    host.hold_r_address.delete();
+    wait_answer(ENGINE_TX, split, result);
+    if (result.error) fail("a fetch met by stray R beats answered with an error");
+    read_expect(ENGINE_TX, result.handle, host_row(split, 0), host_row(split, 1),
+                "a fetch met by stray R beats");
+    release_handle(ENGINE_TX, result.handle);
+    host.hold_b_address.delete();
+    wait_answer(ENGINE_RX, waiting, result, 600);
+    if (result.error) fail("a fetch that waited under stray R beats answered with an error");
+    if (host_row(waiting, 0) != waiting_row) fail("the write-back did not reach host memory");
+    read_expect(ENGINE_RX, result.handle, waiting_row, host_row(waiting, 1),
+                "a fetch that waited under stray R beats");
+    release_handle(ENGINE_RX, result.handle);
+    release_all(ENGINE_TX, keep);
+    wait_cycles(8);
+    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after drained and returned R beats");
+    wait_quiet();
+    wait_host_idle();
+    expect_status_idle();
+
+    // Write IDs in every state: one failed, one waiting for its B, one
+    // whose AW is held, one queued behind it and the rest free.
+    make_failed_entries(33, 1, failed);
+    reg_write(REG_ERROR, 32'h2);
+    reg_read(REG_WB_FAILED, data);
+    failed_id = 0;
+    for (int n = 0; n < 8; n++) if (data[n]) failed_id = n;
+
+    for (int i = 0; i < 3; i++) begin
+      if (i == 1) host.hold_aw = 1;
+      dirty_victim(ENGINE_TX, 34 + i, victims[i], rows[i], keep);
+      if (i == 0) host.hold_b_address[address_of(victims[i], 0)] = 1;
+      claimer = fresh_conn(34 + i);
+      if (i < 2) begin
+        beats = host.w_beat_count;
+        acquire_wait(ENGINE_RX, claimer, handle);
+        release_handle(ENGINE_RX, handle);
+        for (int waited = 0; i == 0 && host.w_beat_count < beats + 2; waited++) begin
+          if (waited > 400) fail("the write-back burst was not sent");
+          wait_cycles(1);
+        end
+      end else begin
+        queued_claimer = claimer;
+        acquire(ENGINE_RX, claimer);
+      end
+    end
+    wait_cycles(40);
+    if (has_answer(ENGINE_RX, queued_claimer))
+      fail("a claim was answered before its victim was saved");
+
+    read_counters(earlier);
+    if (earlier[0][11:8] != 4)
+      fail($sformatf("STATUS reads %h, expected 4 busy write-back entries", earlier[0]));
+
+    // one stray response on every ID without a write out
+    strays = 0;
+    for (int id = 0; id < 32; id++) begin
+      if (host.aw_busy[id]) continue;
+      send_stray_write(5'(id), id % 2 == 1 && id != failed_id ? RESP_SLVERR : RESP_OKAY);
+      expect_host_error($sformatf("after a stray B response with ID %0d", id));
+      strays++;
+    end
+    if (strays != 31) fail($sformatf("%0d stray B responses sent, expected 31", strays));
+    expect_counters(earlier, "after stray B responses");
+    if (has_answer(ENGINE_RX, queued_claimer)) fail("a stray B response freed the write-back buffer");
+
+    // every write-back still completes
+    host.hold_aw = 0;
+    host.hold_b_address.delete();
+    wait_answer(ENGINE_RX, queued_claimer, result, 600);
+    if (result.error) fail("a claim behind stray B responses answered with an error");
+    release_handle(ENGINE_RX, result.handle);
+    for (int i = 0; i < 3; i++) wait_written(victims[i], rows[i]);
+    release_all(ENGINE_TX, keep);
+    wait_host_idle();
+    reg_write(REG_WB_CLEAR, 32'(1) << failed_id);
+    board.clear_wb_failed(failed[0]);
+    for (int i = 0; i < 3; i++) begin
+      acquire_wait(ENGINE_TX, victims[i], handle);
+      read_expect(ENGINE_TX, handle, rows[i], host_row(victims[i], 1),
+                  "a write-back met by stray B responses");
+      release_handle(ENGINE_TX, handle);
+    end
+    acquire_wait(ENGINE_TX, failed[0], handle);
+    release_handle(ENGINE_TX, handle);
+    wait_cycles(8);
+    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "at the end of the stray cases");
+    wait_quiet();
+    wait_host_idle();
+    expect_status_idle();
+  endtask
+
+  // ==========================================================================
+  // Run: host_error
+  // ==========================================================================
+
+  task automatic test_host_error();
+    logic [31:0]      data;
+    logic [23:0]      conn;
+    logic [8:0]       handle;
+    register_result_t result;
+    int               taken;
+    int               met;
+    int               met_before;
+    bit               expected;
+    longint           taken_edge;
+    string            kind_name;
+
+    reg_expect(REG_ID, 32'h4358_4302, 32'hFFFF_FFFF, "of version 2");
+
+    // each kind of stray response
+    send_stray_read(5'd0, RESP_OKAY);
+    expect_host_error("after a stray R beat on an idle tracker");
+    send_stray_write(5'd0, RESP_OKAY);
+    expect_host_error("after a stray B response on an idle table");
+    send_stray_write(5'd31, RESP_SLVERR);
+    expect_host_error("after a B response with ID 31");
+
+    // write one to clear, with the other flags and the byte strobes
+    send_stray_read(5'd5, RESP_SLVERR);
+    board.release_errors_expected++;
+    release_handle(ENGINE_RX, make_handle(2, 77));
+    wait_cycles(12);
+    reg_expect(REG_ERROR, 32'hC, 32'hFFFF_FFFF, "after host and release errors");
+    reg_write(REG_ERROR, 32'h0);
+    reg_expect(REG_ERROR, 32'hC, 32'hFFFF_FFFF, "after writing 0");
+    reg_write(REG_ERROR, 32'h7);
+    reg_expect(REG_ERROR, 32'h8, 32'hFFFF_FFFF, "after clearing the other flags");
+    reg_write(REG_ERROR, 32'hFF, RESP_OKAY, 0, 4'b1110);
+    reg_expect(REG_ERROR, 32'h8, 32'hFFFF_FFFF, "after a write without byte 0");
+    reg_write(REG_ERROR, 32'h8, RESP_OKAY, 1);
+    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after clearing host_error");
+
+    // A stray beat in each cycle around the clear. The flag is set at the
+    // second edge after the beat is taken, and the clear acts one edge
+    // before s_axil_bvalid rises, so the beat wins from that edge on.
+    met = 0;
+    for (int offset = 0; offset < 14; offset++) begin
+      wait_ctl_edge();
+      taken = host.stray_r_taken;
+      regs.push(1, REG_ERROR, 32'h8, 0);
+      wait_cycles(offset);
+      host.queue_stray_read(5'(offset), RESP_OKAY, stray_pattern(5'(offset)));
+      wait_register(result);
+      if (result.aborted || result.resp != RESP_OKAY) fail("ERROR write not answered OKAY");
+      for (int waited = 0; host.stray_r_taken == taken; waited++) begin
+        if (waited > 200) fail("stray R beat not taken");
+        wait_cycles(1);
+      end
+      wait_cycles(4);
+      expected = r_taken_edge + 2 >= reg_b_edge - 2;
+      if (r_taken_edge + 2 == reg_b_edge - 2) met++;
+      reg_read(REG_ERROR, data);
+      if (data != (expected ? 32'h8 : 32'h0))
+        fail($sformatf("ERROR reads %h with a stray beat taken at edge %0d and B first seen at edge %0d",
+                       data, r_taken_edge, reg_b_edge));
+      if (data[3]) reg_write(REG_ERROR, 32'h8);
+    end
+    if (met == 0) fail("no stray beat met the clear in its cycle");
+
+    // ERROR is kept through a control reset and cleared by the others
+    send_stray_read(5'd9, RESP_OKAY);
+    wait_cycles(4);
+    pulse_ctl_reset(4);
+    reg_expect(REG_ERROR, 32'h8, 32'hFFFF_FFFF, "after a control reset");
+    pulse_core_reset(8);
+    wait_cycles(8);
+    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after a core reset");
+    send_stray_write(5'd3, RESP_OKAY);
+    wait_cycles(4);
+    pulse_host_reset(8);
+    wait_cycles(8);
+    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after a host reset");
+
+    // a stray beat during a control reset is flagged
+    fork
+      pulse_ctl_reset(4);
+      begin
+        wait_cycles(3);
+        send_stray_read(5'd10, RESP_OKAY);
+      end
+    join
+    expect_host_error("after a stray R beat during a control reset");
+
+    // Stray responses during a core reset are not flagged, and from the
+    // edge at which the reset ends they are.
+    fork
+      pulse_core_reset(40);
+      begin
+        wait_cycles(12);
+        send_stray_read(5'd11, RESP_OKAY);
+        send_stray_write(5'd4, RESP_OKAY);
+        send_stray_write(5'd20, RESP_OKAY);
+      end
+    join
+    wait_cycles(8);
+    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "after stray responses during a core reset");
+
+    for (int kind = 0; kind < 2; kind++) begin
+      kind_name  = kind == 0 ? "R beat" : "B response";
+      met        = 0;
+      met_before = 0;
+      for (int lead = 0; lead < 5; lead++) begin
+        taken = kind == 0 ? host.stray_r_taken : host.stray_b_taken;
+        fork
+          pulse_core_reset(8);
+          begin
+            wait_cycles(6 + lead);
+            if (kind == 0) host.queue_stray_read(5'(lead), RESP_OKAY, stray_pattern(5'(lead)));
+            else host.queue_stray_write(5'(lead), RESP_OKAY);
+          end
+        join
+        for (int waited = 0; (kind == 0 ? host.stray_r_taken : host.stray_b_taken) == taken;
+             waited++) begin
+          if (waited > 200) fail("stray response not taken");
+          wait_cycles(1);
+        end
+        wait_cycles(8);
+        taken_edge = kind == 0 ? r_taken_edge : b_taken_edge;
+        expected   = taken_edge >= reset_end_edge;
+        if (taken_edge == reset_end_edge) met++;
+        if (taken_edge == reset_end_edge - 1) met_before++;
+        reg_read(REG_ERROR, data);
+        if (data != (expected ? 32'h8 : 32'h0))
+          fail($sformatf("ERROR reads %h with a stray %s taken at edge %0d and the reset ended at edge %0d",
+                         data, kind_name, taken_edge, reset_end_edge));
+        if (data[3]) reg_write(REG_ERROR, 32'h8);
+      end
+      if (met == 0 || met_before == 0)
+        fail($sformatf("no stray %s was taken at the last edge of a reset or at the edge that ends it",
+                       kind_name));
+    end
+
+    // the block still fetches and answers
+    conn = fresh_conn(70);
+    acquire_wait(ENGINE_TX, conn, handle);
+    read_expect(ENGINE_TX, handle, host_row(conn, 0), host_row(conn, 1), "after the stray cases");
+    release_handle(ENGINE_TX, handle);
+    wait_quiet();
+    reg_expect(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "at the end of the host_error cases");
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -3571,17 +3987,19 @@
     power_on_reset();
 
     case (test_name)
-      "basic":     test_basic();
-      "evict":     test_evict();
-      "errors":    test_errors();
-      "saturate":  test_saturate();
-      "review":    test_review();
-      "newcases":  test_newcases();
-      "resets":    test_resets();
-      "registers": test_registers();
-      "workload":  test_workload();
-      "order":     test_order();
-      default:     fail($sformatf("unknown test %s", test_name));
+      "basic":      test_basic();
+      "evict":      test_evict();
+      "errors":     test_errors();
+      "saturate":   test_saturate();
+      "review":     test_review();
+      "newcases":   test_newcases();
+      "resets":     test_resets();
+      "registers":  test_registers();
+      "workload":   test_workload();
+      "order":      test_order();
+      "stray":      test_stray();
+      "host_error": test_host_error();
+      default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
     wait_cycles(4);
diff -ruN a/tb/ctx_cache_tb_pkg.sv b/tb/ctx_cache_tb_pkg.sv
--- a/tb/ctx_cache_tb_pkg.sv
+++ b/tb/ctx_cache_tb_pkg.sv
@@ -43,7 +43,7 @@
   localparam logic [11:0] REG_STAT_WRITEBACK  = 12'h110;
   localparam logic [11:0] REG_STAT_FILL_ERROR = 12'h114;
 
-  localparam logic [31:0] ID_VALUE = 32'h43584301;
+  localparam logic [31:0] ID_VALUE = 32'h43584302;
 
   // ==========================================================================
   // Encodings
@@ -104,6 +104,11 @@
     return data;
   endfunction
 
+  // Data of an R beat that answers no read. No fill may write it.
+  function automatic logic [511:0] stray_pattern(logic [4:0] id);
+    return {16{32'h57A7_0000 | 32'(id)}};
+  endfunction
+
   function automatic logic [511:0] update_pattern(int engine, logic [23:0] conn, bit row,
                                                   int unsigned serial);
     logic [511:0] data;
diff -ruN a/tb/host_memory.sv b/tb/host_memory.sv
--- a/tb/host_memory.sv
+++ b/tb/host_memory.sv
@@ -93,6 +93,8 @@
   int writes_open      = 0;
   int b_error_count    = 0;
   int stale_beats      = 0;
+  int stray_r_taken    = 0;
+  int stray_b_taken    = 0;
 
   // ==========================================================================
   // Transfer state
@@ -117,6 +119,11 @@
   response_t      read_shown;
   response_t      write_shown;
   write_address_t aw_waiting[$];
+  response_t      stray_reads[$];
+  response_t      stray_writes[$];
+  bit             stray_r_shown = 0;
+  bit             stray_b_shown = 0;
+  logic [4:0]     arid_of [logic [63:0]];
 
   bit           ar_busy [32];
   bit           aw_busy [32];
@@ -181,7 +188,32 @@
 
   function automatic bit idle();
     return read_list.size() == 0 && write_list.size() == 0 && !rvalid && !bvalid &&
-           aw_waiting.size() == 0;
+           aw_waiting.size() == 0 && stray_reads.size() == 0 && stray_writes.size() == 0;
+  endfunction
+
+  // Responses that answer no request. They go out ahead of every other
+  // response and change no transfer state of this model.
+  function automatic void queue_stray_read(logic [4:0] id, logic [1:0] resp,
+                                           logic [511:0] data);
+    response_t entry;
+    entry.id      = id;
+    entry.address = '0;
+    entry.data    = data;
+    entry.resp    = resp;
+    entry.due     = cycle;
+    entry.stale   = 0;
+    stray_reads.push_back(entry);
+  endfunction
+
+  function automatic void queue_stray_write(logic [4:0] id, logic [1:0] resp);
+    response_t entry;
+    entry.id      = id;
+    entry.address = '0;
+    entry.data    = '0;
+    entry.resp    = resp;
+    entry.due     = cycle;
+    entry.stale   = 0;
+    stray_writes.push_back(entry);
   endfunction
 
   // ==========================================================================
@@ -197,6 +229,10 @@
       read_list.delete();
       write_list.delete();
       aw_waiting.delete();
+      stray_reads.delete();
+      stray_writes.delete();
+      stray_r_shown = 0;
+      stray_b_shown = 0;
       writes_in_flight.delete();
       for (int i = 0; i < 32; i++) begin
         ar_busy[i] = 0;
@@ -282,8 +318,9 @@
       if (writes_in_flight.exists(burst) && writes_in_flight[burst] > 0)
         fail($sformatf("fetch of connection %h while its write-back waits for B", conn));
 
-      ar_shown      = 0;
-      ar_busy[arid] = 1;
+      ar_shown        = 0;
+      ar_busy[arid]   = 1;
+      arid_of[araddr] = arid;
       ar_count++;
       reads_open++;
       if (reads_open > reads_open_max) reads_open_max = reads_open;
@@ -315,13 +352,27 @@
     int candidates[$];
     int pick;
 
-    if (rvalid && rready) begin
+    if (rvalid && rready && stray_r_shown) begin
+      stray_r_taken++;
+    end else if (rvalid && rready) begin
       ar_busy[read_shown.id] = 0;
       reads_open--;
       if (read_shown.stale) stale_beats++;
     end
 
     if (rvalid && !rready) return;
+    stray_r_shown = 0;
+
+    if (stray_reads.size() > 0) begin
+      read_shown    = stray_reads.pop_front();
+      stray_r_shown = 1;
+      rvalid <= 1'b1;
+      rid    <= read_shown.id;
+      rdata  <= read_shown.data;
+      rresp  <= read_shown.resp;
+      rlast  <= 1'b1;
+      return;
+    end
 
     foreach (read_list[i]) begin
       if (read_list[i].due <= cycle && !hold_r && !hold_r_address.exists(read_list[i].address) &&
@@ -434,7 +485,9 @@
     int candidates[$];
     int pick;
 
-    if (bvalid && bready) begin
+    if (bvalid && bready && stray_b_shown) begin
+      stray_b_taken++;
+    end else if (bvalid && bready) begin
       aw_busy[write_shown.id] = 0;
       writes_open--;
       writes_in_flight[write_shown.address]--;
@@ -442,6 +495,16 @@
     end
 
     if (bvalid && !bready) return;
+    stray_b_shown = 0;
+
+    if (stray_writes.size() > 0) begin
+      write_shown   = stray_writes.pop_front();
+      stray_b_shown = 1;
+      bvalid <= 1'b1;
+      bid    <= write_shown.id;
+      bresp  <= write_shown.resp;
+      return;
+    end
 
     foreach (write_list[i]) begin
       if (write_list[i].due <= cycle && !hold_b && !hold_b_address.exists(write_list[i].address))
diff -ruN a/tb/scoreboard.sv b/tb/scoreboard.sv
--- a/tb/scoreboard.sv
+++ b/tb/scoreboard.sv
@@ -149,6 +149,7 @@
 
   fetch_t      fetches[32];
   logic [23:0] write_conn[32];
+  bit          write_open[32];
   logic [4:0]  write_order[$];
   bit          write_second_beat = 0;
 
@@ -187,6 +188,7 @@
       fetches[i].conn  = '0;
       fetches[i].row   = 0;
       write_conn[i]    = '0;
+      write_open[i]    = 0;
     end
     for (int e = 0; e < 2; e++) begin
       read_second_row[e]  = 0;
@@ -316,6 +318,7 @@
 
   task automatic host_reset();
     for (int i = 0; i < 32; i++) fetches[i].open = 0;
+    for (int i = 0; i < 32; i++) write_open[i] = 0;
     write_order.delete();
     write_second_beat = 0;
     wb_failed.delete();
@@ -666,6 +669,7 @@
     if (held(conn))
       fail($sformatf("write-back of connection %h while an engine holds it", conn));
     write_conn[m_axi_awid] = conn;
+    write_open[m_axi_awid] = 1;
     write_order.push_back(m_axi_awid);
     writebacks_seen++;
   endtask
@@ -704,9 +708,12 @@
     write_second_beat = !write_second_beat;
   endtask
 
+  // A response for an ID with no open write is stray and changes nothing
   task automatic write_response();
     logic [23:0] conn;
     if (!(m_axi_bvalid && m_axi_bready)) return;
+    if (!write_open[m_axi_bid]) return;
+    write_open[m_axi_bid] = 0;
     conn = write_conn[m_axi_bid];
     if (trace) $display("%0d B id %0d conn %h resp %0d", cycle, m_axi_bid, conn, m_axi_bresp);
     if (m_axi_bresp != RESP_OKAY) begin
