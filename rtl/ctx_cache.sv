// ============================================================================
// ctx_cache.sv    Connection context staging cache, top level
// ============================================================================

module ctx_cache #(
  parameter int WAYS = 4
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         host_rst_n,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // prefetch hints
  input  logic         sched_hint_valid,
  output logic         sched_hint_ready,
  input  logic [23:0]  sched_hint_conn_id,
  input  logic         parse_hint_valid,
  output logic         parse_hint_ready,
  input  logic [23:0]  parse_hint_conn_id,

  // TX engine: acquire and release
  input  logic         tx_acq_req_valid,
  output logic         tx_acq_req_ready,
  input  logic [23:0]  tx_acq_req_conn_id,
  output logic         tx_acq_rsp_valid,
  input  logic         tx_acq_rsp_ready,
  output logic [23:0]  tx_acq_rsp_conn_id,
  output logic [8:0]   tx_acq_rsp_handle,
  output logic         tx_acq_rsp_error,
  input  logic         tx_acq_rel_valid,
  output logic         tx_acq_rel_ready,
  input  logic [8:0]   tx_acq_rel_handle,

  // TX engine: context read
  input  logic         tx_rd_req_valid,
  output logic         tx_rd_req_ready,
  input  logic [8:0]   tx_rd_req_handle,
  output logic         tx_rd_rsp_valid,
  input  logic         tx_rd_rsp_ready,
  output logic         tx_rd_rsp_row,
  output logic [511:0] tx_rd_rsp_data,

  // TX engine: row update
  input  logic         tx_wr_valid,
  output logic         tx_wr_ready,
  input  logic [8:0]   tx_wr_handle,
  input  logic         tx_wr_row,
  input  logic [511:0] tx_wr_data,

  // RX engine: acquire and release
  input  logic         rx_acq_req_valid,
  output logic         rx_acq_req_ready,
  input  logic [23:0]  rx_acq_req_conn_id,
  output logic         rx_acq_rsp_valid,
  input  logic         rx_acq_rsp_ready,
  output logic [23:0]  rx_acq_rsp_conn_id,
  output logic [8:0]   rx_acq_rsp_handle,
  output logic         rx_acq_rsp_error,
  input  logic         rx_acq_rel_valid,
  output logic         rx_acq_rel_ready,
  input  logic [8:0]   rx_acq_rel_handle,

  // RX engine: context read
  input  logic         rx_rd_req_valid,
  output logic         rx_rd_req_ready,
  input  logic [8:0]   rx_rd_req_handle,
  output logic         rx_rd_rsp_valid,
  input  logic         rx_rd_rsp_ready,
  output logic         rx_rd_rsp_row,
  output logic [511:0] rx_rd_rsp_data,

  // RX engine: row update
  input  logic         rx_wr_valid,
  output logic         rx_wr_ready,
  input  logic [8:0]   rx_wr_handle,
  input  logic         rx_wr_row,
  input  logic [511:0] rx_wr_data,

  // host AXI4 master: write address
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [4:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,

  // host AXI4 master: write data
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,

  // host AXI4 master: write response
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [4:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // host AXI4 master: read address
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [4:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,

  // host AXI4 master: read data
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [4:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // AXI4-Lite registers (ctl_clk)
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp
);

  // --------------------------------------------------------------------------
  // Resets and scan
  // --------------------------------------------------------------------------

  // Core logic clears on either reset, the host interface on host_rst_n alone.
  // Both are registered once at the port, because the raw inputs arrive half a
  // period late and fan out to every register of the block.
  logic rst_n;
  logic host_reset_n;

  always_ff @(posedge core_clk) begin
    rst_n        <= core_rst_n && host_rst_n;
    host_reset_n <= host_rst_n;
  end

  // Each protocol unit gets its own copy of the core reset register to keep
  // the fan-out of each copy local. The keep stops synthesis from merging them.
  logic tx_acquire_rst_n;
  logic rx_acquire_rst_n;
  logic arbiter_rst_n;
  logic lookup_rst_n;
  logic slot_rst_n;
  logic tracker_rst_n;
  logic writeback_rst_n;

  (* keep *)
  always_ff @(posedge core_clk) begin
    tx_acquire_rst_n <= core_rst_n && host_rst_n;
    rx_acquire_rst_n <= core_rst_n && host_rst_n;
    arbiter_rst_n    <= core_rst_n && host_rst_n;
    lookup_rst_n     <= core_rst_n && host_rst_n;
    slot_rst_n       <= core_rst_n && host_rst_n;
    tracker_rst_n    <= core_rst_n && host_rst_n;
    writeback_rst_n  <= core_rst_n && host_rst_n;
  end

  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------

  // configuration and status
  logic         cfg_hint_enable;
  logic [63:7]  cfg_ctx_base;
  logic [5:0]   tracker_busy;
  logic [3:0]   wb_busy;
  logic         core_in_reset;

  // statistics events
  logic         ev_acq_hit;
  logic         ev_acq_miss;
  logic         ev_hint_claim;
  logic         ev_hint_drop;
  logic         ev_writeback;
  logic         ev_fill_error;
  logic         ev_wb_error;
  logic         ev_release_error;

  // acquire port requests and results
  logic         tx_new_valid;
  logic [23:0]  tx_new_conn;
  logic [6:0]   tx_new_set;
  logic         tx_new_take;
  logic         tx_replay_valid;
  logic [23:0]  tx_replay_conn;
  logic [6:0]   tx_replay_set;
  logic         tx_replay_take;
  logic         rx_new_valid;
  logic [23:0]  rx_new_conn;
  logic [6:0]   rx_new_set;
  logic         rx_new_take;
  logic         rx_replay_valid;
  logic [23:0]  rx_replay_conn;
  logic [6:0]   rx_replay_set;
  logic         rx_replay_take;
  logic         result_tx_valid;
  logic         result_rx_valid;
  logic [1:0]   result_action;
  logic [23:0]  result_conn;
  logic [8:0]   result_handle;
  logic         result_error;
  logic         result_wake;
  logic         tx_release_valid;
  logic [8:0]   tx_release_handle;
  logic         tx_release_ready;
  logic         rx_release_valid;
  logic [8:0]   rx_release_handle;
  logic         rx_release_ready;

  // A1 request
  logic         a1_valid;
  logic         a1_hint;
  logic         a1_port;
  logic [23:0]  a1_conn;
  logic [6:0]   a1_set;

  // A2 set
  logic [6:0]   a2_set;
  logic [127:0] a2_set_select;

  // A3 request
  logic         a3_valid;
  logic         a3_hint;
  logic         a3_port;
  logic [23:0]  a3_conn;
  logic [6:0]   a3_set;
  logic [3:0]   a3_match;
  logic [95:0]  a3_tags;
  logic         a3_prev_set_equal;
  logic         a3_prev_conn_equal;
  logic         a3_wb_pending;
  logic         a3_wb_failed;

  // A4 claim
  logic         claim_valid;
  logic [6:0]   claim_set;
  logic [1:0]   claim_way;
  logic [23:0]  claim_conn;
  logic [23:0]  claim_partner;
  logic         claim_dirty;
  logic [23:0]  claim_old_conn;

  // slot events
  logic         fill_event_valid;
  logic [8:0]   fill_event_handle;
  logic         fill_event_error;
  logic         wake;
  logic         fill_done_valid;
  logic [8:0]   fill_done_handle;
  logic         fill_done_error;
  logic         buffered_valid;
  logic [8:0]   buffered_handle;

  // fetch tracker and write-back table
  logic         tracker_free_one;
  logic         tracker_free_two;
  logic         tracker_freed;
  logic [2:0]   wb_alloc_index;
  logic         wb_free_one;
  logic         wb_free_two;
  logic         wb_freed;
  logic [7:0]   wb_pending;
  logic [7:0]   wb_failed;
  logic [7:0]   wb_buffered;
  logic [191:0] wb_conn;
  logic         wb_clear_valid;
  logic [7:0]   wb_clear_mask;

  // host channels
  logic         ar_valid;
  logic [4:0]   ar_id;
  logic [23:0]  ar_conn;
  logic         ar_take;
  logic         r_valid;
  logic [4:0]   r_id;
  logic         r_error;
  logic         aw_valid;
  logic [2:0]   aw_id;
  logic [23:0]  aw_conn;
  logic         aw_take;
  logic [15:0]  w_row;
  logic [511:0] w_data;
  logic         w_done;
  logic         b_valid;
  logic [2:0]   b_id;
  logic         b_error;

  // fill and write-back read
  logic         fill_valid;
  logic [8:0]   fill_handle;
  logic         fill_row;
  logic [511:0] fill_data;
  logic         wbrd_valid;
  logic         wbrd_ready;
  logic [8:0]   wbrd_handle;
  logic         wbrd_row;
  logic         wbrd_rsp_valid;
  logic         wbrd_rsp_row;
  logic [511:0] wbrd_rsp_data;

  // engine ports toward the banks
  logic         tx_wr_accept;
  logic         tx_dirty_valid;
  logic [8:0]   tx_dirty_handle;
  logic         tx_rd_accept;
  logic         tx_rd_done;
  logic         rx_wr_accept;
  logic         rx_dirty_valid;
  logic [8:0]   rx_dirty_handle;
  logic         rx_rd_accept;
  logic         rx_rd_done;

  logic         tx_read_head_valid;
  logic [8:0]   tx_read_head_handle;
  logic         tx_read_head_done;
  logic         tx_read_next_valid;
  logic [8:0]   tx_read_next_handle;
  logic         tx_write_next_valid;
  logic [8:0]   tx_write_next_handle;
  logic         tx_write_next_after_read;
  logic         tx_write_head_held;
  logic [8:0]   tx_write_head_handle;
  logic         rx_read_head_valid;
  logic [8:0]   rx_read_head_handle;
  logic         rx_read_head_done;
  logic         rx_read_next_valid;
  logic [8:0]   rx_read_next_handle;
  logic         rx_write_next_valid;
  logic [8:0]   rx_write_next_handle;
  logic         rx_write_next_after_read;
  logic         rx_write_head_held;
  logic [8:0]   rx_write_head_handle;

  logic         tx_wr_to_next;
  logic         tx_wr_leave;
  logic         rx_wr_to_next;
  logic         rx_wr_leave;
  logic         tx_rd_to_next;
  logic         tx_rd_leave;

  logic         tx_wr_request;
  logic [8:0]   tx_wr_bank_handle;
  logic         tx_wr_bank_row;
  logic [511:0] tx_wr_bank_data;
  logic         rx_wr_request;
  logic [8:0]   rx_wr_bank_handle;
  logic         rx_wr_bank_row;
  logic [511:0] rx_wr_bank_data;
  logic         tx_rd_request;
  logic [8:0]   tx_rd_bank_handle;
  logic         tx_rd_bank_row;
  logic         rx_rd_request;
  logic [8:0]   rx_rd_bank_handle;
  logic         rx_rd_bank_row;
  logic [511:0] tx_rd_crossbar_data;
  logic [511:0] rx_rd_crossbar_data;

  // banks
  logic [WAYS-1:0]     fill_select_next;
  logic [WAYS-1:0]     tx_wr_select_next;
  logic [WAYS-1:0]     bank_wbrd_grant;
  logic [WAYS-1:0]     bank_tx_wr_grant;
  logic [WAYS-1:0]     bank_rx_wr_grant;
  logic [WAYS-1:0]     bank_tx_rd_grant;
  logic [WAYS-1:0]     bank_rx_rd_grant;
  logic [WAYS*512-1:0] bank_write_data;
  logic [WAYS*512-1:0] bank_read_data;
  logic [WAYS*4-1:0]   bank_owner_tx;
  logic [WAYS*4-1:0]   bank_owner_rx;
  logic [WAYS*4-1:0]   bank_owner_wb;

  // --------------------------------------------------------------------------
  // Acquire pipeline
  // --------------------------------------------------------------------------

  acquire_port u_tx_acquire (
    .clk               (core_clk),
    .rst_n             (tx_acquire_rst_n),
    .acq_req_valid     (tx_acq_req_valid),
    .acq_req_ready     (tx_acq_req_ready),
    .acq_req_conn_id   (tx_acq_req_conn_id),
    .acq_rsp_valid     (tx_acq_rsp_valid),
    .acq_rsp_ready     (tx_acq_rsp_ready),
    .acq_rsp_conn_id   (tx_acq_rsp_conn_id),
    .acq_rsp_handle    (tx_acq_rsp_handle),
    .acq_rsp_error     (tx_acq_rsp_error),
    .acq_rel_valid     (tx_acq_rel_valid),
    .acq_rel_ready     (tx_acq_rel_ready),
    .acq_rel_handle    (tx_acq_rel_handle),
    .wr_accept         (tx_wr_accept),
    .dirty_valid       (tx_dirty_valid),
    .rd_accept         (tx_rd_accept),
    .rd_done           (tx_rd_done),
    .new_valid         (tx_new_valid),
    .new_conn          (tx_new_conn),
    .new_set           (tx_new_set),
    .new_take          (tx_new_take),
    .replay_valid      (tx_replay_valid),
    .replay_conn       (tx_replay_conn),
    .replay_set        (tx_replay_set),
    .replay_take       (tx_replay_take),
    .result_valid      (result_tx_valid),
    .result_action     (result_action),
    .result_conn       (result_conn),
    .result_handle     (result_handle),
    .result_error      (result_error),
    .result_wake       (result_wake),
    .fill_event_valid  (fill_event_valid),
    .fill_event_handle (fill_event_handle),
    .fill_event_error  (fill_event_error),
    .wake              (wake),
    .release_valid     (tx_release_valid),
    .release_handle    (tx_release_handle),
    .release_ready     (tx_release_ready)
  );

  acquire_port u_rx_acquire (
    .clk               (core_clk),
    .rst_n             (rx_acquire_rst_n),
    .acq_req_valid     (rx_acq_req_valid),
    .acq_req_ready     (rx_acq_req_ready),
    .acq_req_conn_id   (rx_acq_req_conn_id),
    .acq_rsp_valid     (rx_acq_rsp_valid),
    .acq_rsp_ready     (rx_acq_rsp_ready),
    .acq_rsp_conn_id   (rx_acq_rsp_conn_id),
    .acq_rsp_handle    (rx_acq_rsp_handle),
    .acq_rsp_error     (rx_acq_rsp_error),
    .acq_rel_valid     (rx_acq_rel_valid),
    .acq_rel_ready     (rx_acq_rel_ready),
    .acq_rel_handle    (rx_acq_rel_handle),
    .wr_accept         (rx_wr_accept),
    .dirty_valid       (rx_dirty_valid),
    .rd_accept         (rx_rd_accept),
    .rd_done           (rx_rd_done),
    .new_valid         (rx_new_valid),
    .new_conn          (rx_new_conn),
    .new_set           (rx_new_set),
    .new_take          (rx_new_take),
    .replay_valid      (rx_replay_valid),
    .replay_conn       (rx_replay_conn),
    .replay_set        (rx_replay_set),
    .replay_take       (rx_replay_take),
    .result_valid      (result_rx_valid),
    .result_action     (result_action),
    .result_conn       (result_conn),
    .result_handle     (result_handle),
    .result_error      (result_error),
    .result_wake       (result_wake),
    .fill_event_valid  (fill_event_valid),
    .fill_event_handle (fill_event_handle),
    .fill_event_error  (fill_event_error),
    .wake              (wake),
    .release_valid     (rx_release_valid),
    .release_handle    (rx_release_handle),
    .release_ready     (rx_release_ready)
  );

  hint_arbiter u_hint_arbiter (
    .clk                (core_clk),
    .rst_n              (arbiter_rst_n),
    .sched_hint_valid   (sched_hint_valid),
    .sched_hint_ready   (sched_hint_ready),
    .sched_hint_conn_id (sched_hint_conn_id),
    .parse_hint_valid   (parse_hint_valid),
    .parse_hint_ready   (parse_hint_ready),
    .parse_hint_conn_id (parse_hint_conn_id),
    .tx_replay_valid    (tx_replay_valid),
    .tx_replay_conn     (tx_replay_conn),
    .tx_replay_set      (tx_replay_set),
    .tx_replay_take     (tx_replay_take),
    .rx_replay_valid    (rx_replay_valid),
    .rx_replay_conn     (rx_replay_conn),
    .rx_replay_set      (rx_replay_set),
    .rx_replay_take     (rx_replay_take),
    .tx_new_valid       (tx_new_valid),
    .tx_new_conn        (tx_new_conn),
    .tx_new_set         (tx_new_set),
    .tx_new_take        (tx_new_take),
    .rx_new_valid       (rx_new_valid),
    .rx_new_conn        (rx_new_conn),
    .rx_new_set         (rx_new_set),
    .rx_new_take        (rx_new_take),
    .tag_write_busy     (claim_valid),
    .a1_valid           (a1_valid),
    .a1_hint            (a1_hint),
    .a1_port            (a1_port),
    .a1_conn            (a1_conn),
    .a1_set             (a1_set)
  );

  tag_lookup #(
    .WAYS (WAYS)
  ) u_tag_lookup (
    .clk                (core_clk),
    .rst_n              (lookup_rst_n),
    .a1_valid           (a1_valid),
    .a1_hint            (a1_hint),
    .a1_port            (a1_port),
    .a1_conn            (a1_conn),
    .a1_set             (a1_set),
    .claim_valid        (claim_valid),
    .claim_set          (claim_set),
    .claim_way          (claim_way),
    .claim_conn         (claim_conn),
    .claim_partner      (claim_partner),
    .claim_dirty        (claim_dirty),
    .wb_pending         (wb_pending),
    .wb_failed          (wb_failed),
    .wb_conn            (wb_conn),
    .a2_set             (a2_set),
    .a2_set_select      (a2_set_select),
    .a3_valid           (a3_valid),
    .a3_hint            (a3_hint),
    .a3_port            (a3_port),
    .a3_conn            (a3_conn),
    .a3_set             (a3_set),
    .a3_match           (a3_match),
    .a3_tags            (a3_tags),
    .a3_prev_set_equal  (a3_prev_set_equal),
    .a3_prev_conn_equal (a3_prev_conn_equal),
    .a3_wb_pending      (a3_wb_pending),
    .a3_wb_failed       (a3_wb_failed)
  );

  slot_controller #(
    .WAYS (WAYS)
  ) u_slot_controller (
    .clk                (core_clk),
    .rst_n              (slot_rst_n),
    .a2_set             (a2_set),
    .a2_set_select      (a2_set_select),
    .a3_valid           (a3_valid),
    .a3_hint            (a3_hint),
    .a3_port            (a3_port),
    .a3_conn            (a3_conn),
    .a3_set             (a3_set),
    .a3_match           (a3_match),
    .a3_tags            (a3_tags),
    .a3_prev_set_equal  (a3_prev_set_equal),
    .a3_prev_conn_equal (a3_prev_conn_equal),
    .a3_wb_pending      (a3_wb_pending),
    .a3_wb_failed       (a3_wb_failed),
    .cfg_hint_enable    (cfg_hint_enable),
    .tracker_free_one   (tracker_free_one),
    .tracker_free_two   (tracker_free_two),
    .wb_free_one        (wb_free_one),
    .wb_free_two        (wb_free_two),
    .tracker_freed      (tracker_freed),
    .wb_freed           (wb_freed),
    .fill_done_valid    (fill_done_valid),
    .fill_done_handle   (fill_done_handle),
    .fill_done_error    (fill_done_error),
    .wb_buffered_valid  (buffered_valid),
    .wb_buffered_handle (buffered_handle),
    .tx_release_valid   (tx_release_valid),
    .tx_release_handle  (tx_release_handle),
    .tx_release_ready   (tx_release_ready),
    .rx_release_valid   (rx_release_valid),
    .rx_release_handle  (rx_release_handle),
    .rx_release_ready   (rx_release_ready),
    .tx_dirty_valid     (tx_dirty_valid),
    .tx_dirty_handle    (tx_dirty_handle),
    .rx_dirty_valid     (rx_dirty_valid),
    .rx_dirty_handle    (rx_dirty_handle),
    .claim_valid        (claim_valid),
    .claim_set          (claim_set),
    .claim_way          (claim_way),
    .claim_conn         (claim_conn),
    .claim_partner      (claim_partner),
    .claim_dirty        (claim_dirty),
    .claim_old_conn     (claim_old_conn),
    .result_tx_valid    (result_tx_valid),
    .result_rx_valid    (result_rx_valid),
    .result_action      (result_action),
    .result_conn        (result_conn),
    .result_handle      (result_handle),
    .result_error       (result_error),
    .result_wake        (result_wake),
    .fill_event_valid   (fill_event_valid),
    .fill_event_handle  (fill_event_handle),
    .fill_event_error   (fill_event_error),
    .wake               (wake),
    .ev_acq_hit         (ev_acq_hit),
    .ev_acq_miss        (ev_acq_miss),
    .ev_hint_claim      (ev_hint_claim),
    .ev_hint_drop       (ev_hint_drop),
    .ev_fill_error      (ev_fill_error),
    .ev_release_error   (ev_release_error),
    .sts_core_in_reset  (core_in_reset)
  );

  // --------------------------------------------------------------------------
  // Host interface
  // --------------------------------------------------------------------------

  fetch_tracker #(
    .WAYS (WAYS)
  ) u_fetch_tracker (
    .clk              (core_clk),
    .rst_n            (tracker_rst_n),
    .host_rst_n       (host_reset_n),
    .claim_valid      (claim_valid),
    .claim_set        (claim_set),
    .claim_way        (claim_way),
    .claim_conn       (claim_conn),
    .claim_dirty      (claim_dirty),
    .wb_alloc_index   (wb_alloc_index),
    .wb_pending       (wb_pending),
    .wb_failed        (wb_failed),
    .wb_buffered      (wb_buffered),
    .wb_conn          (wb_conn),
    .ar_valid         (ar_valid),
    .ar_id            (ar_id),
    .ar_conn          (ar_conn),
    .ar_take          (ar_take),
    .r_valid          (r_valid),
    .r_id             (r_id),
    .r_error          (r_error),
    .fill_valid       (fill_valid),
    .fill_handle      (fill_handle),
    .fill_row         (fill_row),
    .fill_select_next (fill_select_next),
    .fill_done_valid  (fill_done_valid),
    .fill_done_handle (fill_done_handle),
    .fill_done_error  (fill_done_error),
    .free_one         (tracker_free_one),
    .free_two         (tracker_free_two),
    .freed            (tracker_freed),
    .busy             (tracker_busy)
  );

  writeback_unit u_writeback_unit (
    .clk             (core_clk),
    .rst_n           (writeback_rst_n),
    .host_rst_n      (host_reset_n),
    .scan_en         (scan_en),
    .claim_valid     (claim_valid),
    .claim_set       (claim_set),
    .claim_way       (claim_way),
    .claim_dirty     (claim_dirty),
    .claim_old_conn  (claim_old_conn),
    .alloc_index     (wb_alloc_index),
    .free_one        (wb_free_one),
    .free_two        (wb_free_two),
    .freed           (wb_freed),
    .wb_pending      (wb_pending),
    .wb_failed       (wb_failed),
    .wb_buffered     (wb_buffered),
    .wb_conn         (wb_conn),
    .wbrd_valid      (wbrd_valid),
    .wbrd_ready      (wbrd_ready),
    .wbrd_handle     (wbrd_handle),
    .wbrd_row        (wbrd_row),
    .wbrd_rsp_valid  (wbrd_rsp_valid),
    .wbrd_rsp_row    (wbrd_rsp_row),
    .wbrd_rsp_data   (wbrd_rsp_data),
    .buffered_valid  (buffered_valid),
    .buffered_handle (buffered_handle),
    .aw_valid        (aw_valid),
    .aw_id           (aw_id),
    .aw_conn         (aw_conn),
    .aw_take         (aw_take),
    .w_row           (w_row),
    .w_data          (w_data),
    .w_done          (w_done),
    .b_valid         (b_valid),
    .b_id            (b_id),
    .b_error         (b_error),
    .wb_clear_valid  (wb_clear_valid),
    .wb_clear_mask   (wb_clear_mask),
    .ev_writeback    (ev_writeback),
    .ev_wb_error     (ev_wb_error),
    .busy            (wb_busy)
  );

  host_axi_master u_host_axi_master (
    .clk           (core_clk),
    .host_rst_n    (host_reset_n),
    .scan_en       (scan_en),
    .cfg_ctx_base  (cfg_ctx_base),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .ar_valid      (ar_valid),
    .ar_id         (ar_id),
    .ar_conn       (ar_conn),
    .ar_take       (ar_take),
    .r_valid       (r_valid),
    .r_id          (r_id),
    .r_error       (r_error),
    .fill_data     (fill_data),
    .aw_valid      (aw_valid),
    .aw_id         (aw_id),
    .aw_conn       (aw_conn),
    .aw_take       (aw_take),
    .w_row         (w_row),
    .w_data        (w_data),
    .w_done        (w_done),
    .b_valid       (b_valid),
    .b_id          (b_id),
    .b_error       (b_error)
  );

  // --------------------------------------------------------------------------
  // Engine read and update ports
  // --------------------------------------------------------------------------

  engine_read_port #(
    .WAYS (WAYS)
  ) u_tx_read_port (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .rd_req_valid          (tx_rd_req_valid),
    .rd_req_ready          (tx_rd_req_ready),
    .rd_req_handle         (tx_rd_req_handle),
    .rd_rsp_valid          (tx_rd_rsp_valid),
    .rd_rsp_ready          (tx_rd_rsp_ready),
    .rd_rsp_row            (tx_rd_rsp_row),
    .rd_rsp_data           (tx_rd_rsp_data),
    .rd_accept             (tx_rd_accept),
    .rd_done               (tx_rd_done),
    .read_head_valid       (tx_read_head_valid),
    .read_head_handle      (tx_read_head_handle),
    .read_head_done        (tx_read_head_done),
    .read_next_valid       (tx_read_next_valid),
    .read_next_handle      (tx_read_next_handle),
    .write_next_valid      (tx_write_next_valid),
    .write_next_handle     (tx_write_next_handle),
    .write_next_after_read (tx_write_next_after_read),
    .write_head_held       (tx_write_head_held),
    .write_head_handle     (tx_write_head_handle),
    .other_write_accept    (rx_wr_accept),
    .other_write_handle    (rx_wr_handle),
    .other_write_to_next   (rx_wr_to_next),
    .other_write_leave     (rx_wr_leave),
    // TX reads are served ahead of RX reads and wait for none
    .other_read_accept     (1'b0),
    .other_read_handle     (9'd0),
    .other_read_to_next    (1'b0),
    .other_read_leave      (1'b0),
    .order_to_next         (tx_rd_to_next),
    .order_leave           (tx_rd_leave),
    .bank_request          (tx_rd_request),
    .bank_handle           (tx_rd_bank_handle),
    .bank_row              (tx_rd_bank_row),
    .bank_grant            (bank_tx_rd_grant),
    .crossbar_data         (tx_rd_crossbar_data)
  );

  engine_write_port #(
    .WAYS (WAYS)
  ) u_tx_write_port (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .wr_valid              (tx_wr_valid),
    .wr_ready              (tx_wr_ready),
    .wr_handle             (tx_wr_handle),
    .wr_row                (tx_wr_row),
    .wr_data               (tx_wr_data),
    .wr_accept             (tx_wr_accept),
    .dirty_valid           (tx_dirty_valid),
    .dirty_handle          (tx_dirty_handle),
    .read_head_valid       (tx_read_head_valid),
    .read_head_handle      (tx_read_head_handle),
    .read_head_done        (tx_read_head_done),
    .read_next_valid       (tx_read_next_valid),
    .read_next_handle      (tx_read_next_handle),
    .write_next_valid      (tx_write_next_valid),
    .write_next_handle     (tx_write_next_handle),
    .write_next_after_read (tx_write_next_after_read),
    .write_head_held       (tx_write_head_held),
    .write_head_handle     (tx_write_head_handle),
    // TX updates are written ahead of RX updates and wait for none
    .other_accept          (1'b0),
    .other_handle          (9'd0),
    .other_row             (1'b0),
    .other_to_next         (1'b0),
    .other_leave           (1'b0),
    .order_to_next         (tx_wr_to_next),
    .order_leave           (tx_wr_leave),
    .bank_request          (tx_wr_request),
    .bank_handle           (tx_wr_bank_handle),
    .bank_row              (tx_wr_bank_row),
    .bank_data             (tx_wr_bank_data),
    .bank_grant            (bank_tx_wr_grant),
    .bank_select_next      (tx_wr_select_next)
  );

  engine_read_port #(
    .WAYS (WAYS)
  ) u_rx_read_port (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .rd_req_valid          (rx_rd_req_valid),
    .rd_req_ready          (rx_rd_req_ready),
    .rd_req_handle         (rx_rd_req_handle),
    .rd_rsp_valid          (rx_rd_rsp_valid),
    .rd_rsp_ready          (rx_rd_rsp_ready),
    .rd_rsp_row            (rx_rd_rsp_row),
    .rd_rsp_data           (rx_rd_rsp_data),
    .rd_accept             (rx_rd_accept),
    .rd_done               (rx_rd_done),
    .read_head_valid       (rx_read_head_valid),
    .read_head_handle      (rx_read_head_handle),
    .read_head_done        (rx_read_head_done),
    .read_next_valid       (rx_read_next_valid),
    .read_next_handle      (rx_read_next_handle),
    .write_next_valid      (rx_write_next_valid),
    .write_next_handle     (rx_write_next_handle),
    .write_next_after_read (rx_write_next_after_read),
    .write_head_held       (rx_write_head_held),
    .write_head_handle     (rx_write_head_handle),
    .other_write_accept    (tx_wr_accept),
    .other_write_handle    (tx_wr_handle),
    .other_write_to_next   (tx_wr_to_next),
    .other_write_leave     (tx_wr_leave),
    .other_read_accept     (tx_rd_accept),
    .other_read_handle     (tx_rd_req_handle),
    .other_read_to_next    (tx_rd_to_next),
    .other_read_leave      (tx_rd_leave),
    // no request waits for an RX read
    .order_to_next         (),
    .order_leave           (),
    .bank_request          (rx_rd_request),
    .bank_handle           (rx_rd_bank_handle),
    .bank_row              (rx_rd_bank_row),
    .bank_grant            (bank_rx_rd_grant),
    .crossbar_data         (rx_rd_crossbar_data)
  );

  engine_write_port #(
    .WAYS (WAYS)
  ) u_rx_write_port (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .wr_valid              (rx_wr_valid),
    .wr_ready              (rx_wr_ready),
    .wr_handle             (rx_wr_handle),
    .wr_row                (rx_wr_row),
    .wr_data               (rx_wr_data),
    .wr_accept             (rx_wr_accept),
    .dirty_valid           (rx_dirty_valid),
    .dirty_handle          (rx_dirty_handle),
    .read_head_valid       (rx_read_head_valid),
    .read_head_handle      (rx_read_head_handle),
    .read_head_done        (rx_read_head_done),
    .read_next_valid       (rx_read_next_valid),
    .read_next_handle      (rx_read_next_handle),
    .write_next_valid      (rx_write_next_valid),
    .write_next_handle     (rx_write_next_handle),
    .write_next_after_read (rx_write_next_after_read),
    .write_head_held       (rx_write_head_held),
    .write_head_handle     (rx_write_head_handle),
    .other_accept          (tx_wr_accept),
    .other_handle          (tx_wr_handle),
    .other_row             (tx_wr_row),
    .other_to_next         (tx_wr_to_next),
    .other_leave           (tx_wr_leave),
    .order_to_next         (rx_wr_to_next),
    .order_leave           (rx_wr_leave),
    .bank_request          (rx_wr_request),
    .bank_handle           (rx_wr_bank_handle),
    .bank_row              (rx_wr_bank_row),
    .bank_data             (rx_wr_bank_data),
    .bank_grant            (bank_rx_wr_grant),
    // RX data is the crossbar's default and needs no select
    .bank_select_next      ()
  );

  // --------------------------------------------------------------------------
  // Context banks and crossbars
  // --------------------------------------------------------------------------

  write_crossbar #(
    .WAYS (WAYS)
  ) u_write_crossbar (
    .clk               (core_clk),
    .fill_select_next  (fill_select_next),
    .fill_data         (fill_data),
    .tx_wr_select_next (tx_wr_select_next),
    .tx_wr_data        (tx_wr_bank_data),
    .rx_wr_data        (rx_wr_bank_data),
    .bank_write_data   (bank_write_data)
  );

  for (genvar b = 0; b < WAYS; b++) begin : g_bank
    context_bank #(
      .BANK (b)
    ) u_bank (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .fill_valid    (fill_valid),
      .fill_handle   (fill_handle),
      .fill_row      (fill_row),
      .wbrd_valid    (wbrd_valid),
      .wbrd_handle   (wbrd_handle),
      .wbrd_row      (wbrd_row),
      .wbrd_grant    (bank_wbrd_grant[b]),
      .tx_wr_request (tx_wr_request),
      .tx_wr_handle  (tx_wr_bank_handle),
      .tx_wr_row     (tx_wr_bank_row),
      .tx_wr_grant   (bank_tx_wr_grant[b]),
      .rx_wr_request (rx_wr_request),
      .rx_wr_handle  (rx_wr_bank_handle),
      .rx_wr_row     (rx_wr_bank_row),
      .rx_wr_grant   (bank_rx_wr_grant[b]),
      .tx_rd_request (tx_rd_request),
      .tx_rd_handle  (tx_rd_bank_handle),
      .tx_rd_row     (tx_rd_bank_row),
      .tx_rd_grant   (bank_tx_rd_grant[b]),
      .rx_rd_request (rx_rd_request),
      .rx_rd_handle  (rx_rd_bank_handle),
      .rx_rd_row     (rx_rd_bank_row),
      .rx_rd_grant   (bank_rx_rd_grant[b]),
      .write_data    (bank_write_data[512*b +: 512]),
      .read_data     (bank_read_data[512*b +: 512]),
      .owner_tx      (bank_owner_tx[4*b +: 4]),
      .owner_rx      (bank_owner_rx[4*b +: 4]),
      .owner_wb      (bank_owner_wb[4*b +: 4])
    );
  end

  read_crossbar #(
    .WAYS (WAYS)
  ) u_read_crossbar (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .bank_read_data  (bank_read_data),
    .bank_owner_tx   (bank_owner_tx),
    .bank_owner_rx   (bank_owner_rx),
    .bank_owner_wb   (bank_owner_wb),
    .bank_wbrd_grant (bank_wbrd_grant),
    .wbrd_valid      (wbrd_valid),
    .wbrd_row        (wbrd_row),
    .wbrd_ready      (wbrd_ready),
    .wbrd_rsp_valid  (wbrd_rsp_valid),
    .wbrd_rsp_row    (wbrd_rsp_row),
    .wbrd_rsp_data   (wbrd_rsp_data),
    .tx_rd_data      (tx_rd_crossbar_data),
    .rx_rd_data      (rx_rd_crossbar_data)
  );

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  control_regs u_control_regs (
    .ctl_clk           (ctl_clk),
    .ctl_rst_n         (ctl_rst_n),
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .host_rst_n        (host_reset_n),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awprot     (s_axil_awprot),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arprot     (s_axil_arprot),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .cfg_hint_enable   (cfg_hint_enable),
    .cfg_ctx_base      (cfg_ctx_base),
    .sts_tracker_busy  (tracker_busy),
    .sts_wb_busy       (wb_busy),
    .sts_core_in_reset (core_in_reset),
    .ev_acq_hit        (ev_acq_hit),
    .ev_acq_miss       (ev_acq_miss),
    .ev_hint_claim     (ev_hint_claim),
    .ev_hint_drop      (ev_hint_drop),
    .ev_writeback      (ev_writeback),
    .ev_fill_error     (ev_fill_error),
    .ev_wb_error       (ev_wb_error),
    .ev_release_error  (ev_release_error),
    .wb_failed         (wb_failed),
    .wb_failed_conn    (wb_conn),
    .wb_clear_valid    (wb_clear_valid),
    .wb_clear_mask     (wb_clear_mask)
  );

endmodule
