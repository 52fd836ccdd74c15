// ============================================================================
// writeback_unit.sv    Write-back table and two-row buffer
// ============================================================================

module writeback_unit (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          host_rst_n,
  input  logic          scan_en,

  // claim in A4
  input  logic          claim_valid,
  input  logic [6:0]    claim_set,
  input  logic [1:0]    claim_way,
  input  logic          claim_dirty,
  input  logic [23:0]   claim_old_conn,

  // claim resources
  output logic [2:0]    alloc_index,
  output logic          free_one,
  output logic          free_two,
  output logic          freed,

  // table toward lookup and tracker
  output logic [7:0]    wb_pending,
  output logic [7:0]    wb_failed,
  output logic [7:0]    wb_buffered,
  output logic [191:0]  wb_conn,

  // bank reads
  output logic          wbrd_valid,
  input  logic          wbrd_ready,
  output logic [8:0]    wbrd_handle,
  output logic          wbrd_row,
  input  logic          wbrd_rsp_valid,
  input  logic          wbrd_rsp_row,
  input  logic [511:0]  wbrd_rsp_data,

  // both rows saved
  output logic          buffered_valid,
  output logic [8:0]    buffered_handle,

  // host write channels
  output logic          aw_valid,
  output logic [2:0]    aw_id,
  output logic [23:0]   aw_conn,
  input  logic          aw_take,
  input  logic [15:0]   w_row,
  output logic [511:0]  w_data,
  input  logic          w_done,
  input  logic          b_valid,
  input  logic [2:0]    b_id,
  input  logic          b_error,

  // software clear of failed entries
  input  logic          wb_clear_valid,
  input  logic [7:0]    wb_clear_mask,

  // statistics and status
  output logic          ev_writeback,
  output logic          ev_wb_error,
  output logic [3:0]    busy
);

  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] QUEUED   = 3'd1;
  localparam logic [2:0] READING  = 3'd2;
  localparam logic [2:0] BUFFERED = 3'd3;
  localparam logic [2:0] SENDING  = 3'd4;
  localparam logic [2:0] WAIT_B   = 3'd5;
  localparam logic [2:0] FAILED   = 3'd6;

  logic [7:0][2:0]  entry_state;
  logic [7:0][8:0]  entry_handle;
  logic [7:0][23:0] entry_conn;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      wb_pending[i]         = entry_state[i] != FREE && entry_state[i] != FAILED;
      wb_failed[i]          = entry_state[i] == FAILED;
      wb_buffered[i]        = entry_state[i] == BUFFERED || entry_state[i] == SENDING || entry_state[i] == WAIT_B;
      wb_conn[24 * i +: 24] = entry_conn[i];
    end
  end

  // Lowest free entry takes the next dirty claim
  always_comb begin
    alloc_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (entry_state[i] == FREE) begin
        alloc_index = 3'(i);
      end
    end
  end

  logic allocate;

  assign allocate = claim_valid && claim_dirty && rst_n;

  // --------------------------------------------------------------------------
  // Buffer queue
  // --------------------------------------------------------------------------

  // Entries take the buffer in claim order
  logic [7:0][2:0] queue_entry;
  logic [2:0]      queue_head;
  logic [2:0]      queue_tail;
  logic [3:0]      queue_count;
  logic            queue_pop;

  always_ff @(posedge clk) begin
    if (!host_rst_n || !rst_n) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (allocate) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(allocate) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      queue_entry[queue_tail] <= alloc_index;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer owner
  // --------------------------------------------------------------------------

  // The bank read request, AW valid and AW connection are kept in their own
  // registers, because the bank grants and the AW address add are too long
  // to start behind an 8:1 pick on the owner.
  logic       owner_valid;
  logic [2:0] owner;
  logic [2:0] owner_next;
  logic [1:0] rows_asked;
  logic [1:0] rows_held;
  logic       owner_reading;
  logic       read_request;
  logic       read_accept;
  logic [1:0] row_load;
  logic       both_rows;

  assign owner_next    = queue_entry[queue_head];
  assign owner_reading = owner_valid && entry_state[owner] == READING;
  assign queue_pop     = !owner_valid && queue_count != 4'd0 && rst_n;
  assign wbrd_valid    = read_request && rst_n;
  assign wbrd_row      = rows_asked[0];
  assign read_accept   = wbrd_valid && wbrd_ready;

  always_comb begin
    row_load = '0;
    if (owner_reading && wbrd_rsp_valid) begin
      row_load[wbrd_rsp_row] = 1'b1;
    end
  end

  assign aw_id = owner;

  always_ff @(posedge clk) begin
    if (!host_rst_n) begin
      owner_valid  <= 1'b0;
      owner        <= 3'd0;
      rows_asked   <= 2'd0;
      rows_held    <= 2'd0;
      read_request <= 1'b0;
      aw_valid     <= 1'b0;
    end else if (queue_pop) begin
      owner_valid  <= 1'b1;
      owner        <= owner_next;
      rows_asked   <= 2'd0;
      rows_held    <= 2'd0;
      read_request <= 1'b1;
    end else if (owner_reading && !rst_n) begin
      owner_valid  <= 1'b0;
      read_request <= 1'b0;
    end else begin
      if (read_accept) begin
        rows_asked   <= rows_asked + 2'd1;
        read_request <= !rows_asked[0];
      end
      rows_held <= rows_held | row_load;
      if (both_rows) begin
        aw_valid <= 1'b1;
      end
      if (aw_take) begin
        aw_valid <= 1'b0;
      end
      if (w_done) begin
        owner_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      wbrd_handle <= entry_handle[owner_next];
      aw_conn     <= entry_conn[owner_next];
    end
  end

  // --------------------------------------------------------------------------
  // Row buffer
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < 2; r++) begin : g_row
    logic         row_clk;
    logic [511:0] data;

    clock_gate row_gate (
      .clk         (clk),
      .enable      (row_load[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      data <= wbrd_rsp_data;
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_w_lane
    assign w_data[lane*32 +: 32] = w_row[lane] ? g_row[1].data[lane*32 +: 32] : g_row[0].data[lane*32 +: 32];
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  logic [7:0][2:0] state_next;
  logic [3:0]      free_next;
  logic [3:0]      busy_next;
  logic            freed_next;
  logic            error_now;

  assign both_rows = owner_reading && rst_n && (rows_held | row_load) == 2'b11;

  always_comb begin
    state_next = entry_state;
    error_now  = 1'b0;

    if (allocate) begin
      state_next[alloc_index] = QUEUED;
    end
    if (queue_pop) begin
      state_next[queue_entry[queue_head]] = READING;
    end
    if (both_rows) begin
      state_next[owner] = BUFFERED;
    end
    if (aw_take) begin
      state_next[owner] = SENDING;
    end
    if (w_done) begin
      state_next[owner] = WAIT_B;
    end
    if (b_valid && entry_state[b_id] == WAIT_B) begin
      state_next[b_id] = b_error ? FAILED : FREE;
      error_now        = b_error;
    end
    for (int i = 0; i < 8; i++) begin
      if (wb_clear_valid && wb_clear_mask[i] && entry_state[i] == FAILED) begin
        state_next[i] = FREE;
      end
    end

    // Core reset alone deletes entries whose rows are not both saved
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        if (state_next[i] == QUEUED || state_next[i] == READING) begin
          state_next[i] = FREE;
        end
      end
    end

    free_next  = 4'd0;
    busy_next  = 4'd0;
    freed_next = 1'b0;
    for (int i = 0; i < 8; i++) begin
      free_next  = free_next + 4'(state_next[i] == FREE);
      busy_next  = busy_next + 4'(state_next[i] != FREE);
      freed_next = freed_next || (state_next[i] == FREE && entry_state[i] != FREE);
    end
  end

  always_ff @(posedge clk) begin
    if (!host_rst_n) begin
      entry_state  <= '0;
      free_one     <= 1'b0;
      free_two     <= 1'b0;
      freed        <= 1'b0;
      busy         <= 4'd0;
      ev_writeback <= 1'b0;
      ev_wb_error  <= 1'b0;
    end else begin
      entry_state  <= state_next;
      free_one     <= free_next >= 4'd1;
      free_two     <= free_next >= 4'd2;
      busy         <= busy_next;
      ev_writeback <= aw_take;
      ev_wb_error  <= error_now;
      freed        <= freed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_handle[alloc_index] <= {claim_way, claim_set};
      entry_conn[alloc_index]   <= claim_old_conn;
    end
  end

  // --------------------------------------------------------------------------
  // Buffered event
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffered_valid <= 1'b0;
    end else begin
      buffered_valid <= both_rows;
    end
  end

  always_ff @(posedge clk) begin
    buffered_handle <= entry_handle[owner];
  end

endmodule
