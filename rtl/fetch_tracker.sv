// ============================================================================
// fetch_tracker.sv    Outstanding host reads and fill completion
// ============================================================================

module fetch_tracker #(
  parameter int WAYS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            host_rst_n,

  // claim in A4
  input  logic            claim_valid,
  input  logic [6:0]      claim_set,
  input  logic [1:0]      claim_way,
  input  logic [23:0]     claim_conn,
  input  logic            claim_dirty,
  input  logic [2:0]      wb_alloc_index,

  // write-back table
  input  logic [7:0]      wb_pending,
  input  logic [7:0]      wb_failed,
  input  logic [7:0]      wb_buffered,
  input  logic [191:0]    wb_conn,

  // read address request
  output logic            ar_valid,
  output logic [4:0]      ar_id,
  output logic [23:0]     ar_conn,
  input  logic            ar_take,

  // read data beat, registered
  input  logic            r_valid,
  input  logic [4:0]      r_id,
  input  logic            r_error,

  // fill toward the banks
  output logic            fill_valid,
  output logic [8:0]      fill_handle,
  output logic            fill_row,
  output logic [WAYS-1:0] fill_select_next,

  // fill completion toward the slot controller
  output logic            fill_done_valid,
  output logic [8:0]      fill_done_handle,
  output logic            fill_done_error,

  // claim resources and status
  output logic            free_one,
  output logic            free_two,
  output logic            freed,
  output logic [5:0]      busy
);

  // Entry 2p fetches row 0 and entry 2p+1 row 1 of the slot held by pair p.
  // The entry number is the ARID.
  localparam int PAIRS   = 16;
  localparam int ENTRIES = 32;

  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] PENDING = 3'd1;
  localparam logic [2:0] ISSUED  = 3'd2;
  localparam logic [2:0] DONE    = 3'd3;
  localparam logic [2:0] DRAIN   = 3'd4;

  logic [ENTRIES-1:0][2:0] entry_state;
  logic [ENTRIES-1:0]      entry_error;
  logic [ENTRIES-1:0]      entry_ready;
  logic [PAIRS-1:0][8:0]   pair_handle;
  logic [PAIRS-1:0][23:0]  pair_conn;
  logic [PAIRS-1:0]        pair_hold;
  logic [PAIRS-1:0][2:0]   pair_hold_index;
  logic [PAIRS-1:0][7:0]   pair_depend;

  // --------------------------------------------------------------------------
  // Pair status
  // --------------------------------------------------------------------------

  logic [PAIRS-1:0] pair_free;
  logic [PAIRS-1:0] pair_complete;
  logic [PAIRS-1:0] pair_blocked;
  logic [PAIRS-1:0] pair_failed;
  logic [PAIRS-1:0] pair_release;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_free[p]     = entry_state[2*p] == FREE && entry_state[2*p+1] == FREE;
      pair_complete[p] = entry_state[2*p] == DONE && entry_state[2*p+1] == DONE;
      pair_release[p]  = pair_hold[p] && wb_buffered[pair_hold_index[p]];
      pair_blocked[p]  = (pair_hold[p] && !pair_release[p]) || |(pair_depend[p] & wb_pending);
      pair_failed[p]   = entry_state[2*p] == PENDING && entry_state[2*p+1] == PENDING
                      && !pair_blocked[p] && |(pair_depend[p] & wb_failed);
    end
  end

  // Lowest free pair takes the next claim
  logic [3:0] alloc_pair;

  always_comb begin
    alloc_pair = 4'd0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (pair_free[p]) begin
        alloc_pair = 4'(p);
      end
    end
  end

  // Lowest complete pair reports its fill
  logic [3:0] done_pair;
  logic       done_any;

  always_comb begin
    done_pair = 4'd0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (pair_complete[p]) begin
        done_pair = 4'(p);
      end
    end
    done_any = |pair_complete && rst_n;
  end

  // Dependence on a write-back of the same connection
  logic [7:0] claim_depend;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      claim_depend[i] = (wb_pending[i] || wb_failed[i]) && wb_conn[24 * i +: 24] == claim_conn;
    end
  end

  // --------------------------------------------------------------------------
  // Read address pick
  // --------------------------------------------------------------------------

  // The picked entry is registered with its connection and counts as issued
  // from then on. The host master sends it even through a core reset.
  logic [ENTRIES-1:0] issue_ready;
  logic [4:0]         issue_id;
  logic               issue_load;

  always_comb begin
    issue_id = 5'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      issue_ready[e] = entry_ready[e] && entry_state[e] == PENDING;
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (issue_ready[e]) begin
        issue_id = 5'(e);
      end
    end
  end

  assign issue_load = |issue_ready && rst_n && (!ar_valid || ar_take);

  always_ff @(posedge clk) begin
    if (!host_rst_n) begin
      ar_valid <= 1'b0;
    end else if (issue_load) begin
      ar_valid <= 1'b1;
    end else if (ar_take) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      ar_id   <= issue_id;
      ar_conn <= pair_conn[issue_id[4:1]];
    end
  end

  // --------------------------------------------------------------------------
  // Fill path
  // --------------------------------------------------------------------------

  // The slot is looked up from the registered R ID, so no logic sits behind
  // the m_axi_rid port. The entry is still ISSUED in this cycle, because its
  // R response retires it only at the next edge.
  logic       fill_next;
  logic [8:0] fill_handle_next;

  assign fill_next        = r_valid && rst_n && entry_state[r_id] == ISSUED;
  assign fill_handle_next = pair_handle[r_id[4:1]];

  always_ff @(posedge clk) begin
    if (!host_rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    fill_handle <= fill_handle_next;
    fill_row    <= r_id[0];
  end

  // The write crossbar registers its own selects from the fill bank at every
  // macro. A host reset always comes with the core reset in rst_n, so
  // fill_next is already low whenever fill_valid is cleared.
  for (genvar b = 0; b < WAYS; b++) begin : g_fill_select
    assign fill_select_next[b] = fill_next && fill_handle_next[8:7] == 2'(b);
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0][2:0] state_next;
  logic [ENTRIES-1:0]      error_next;
  logic [PAIRS-1:0]        pair_free_next;

  always_comb begin
    state_next = entry_state;
    error_next = entry_error;

    // claim
    if (claim_valid && rst_n) begin
      state_next[2*alloc_pair]   = PENDING;
      state_next[2*alloc_pair+1] = PENDING;
    end

    // address picked for the host master
    if (issue_load) begin
      state_next[issue_id] = ISSUED;
    end

    // read data
    if (r_valid) begin
      if (entry_state[r_id] == ISSUED) begin
        state_next[r_id] = DONE;
        error_next[r_id] = r_error;
      end else if (entry_state[r_id] == DRAIN) begin
        state_next[r_id] = FREE;
      end
    end

    // a failed write-back of the connection fails the waiting fetch
    for (int p = 0; p < PAIRS; p++) begin
      if (pair_failed[p]) begin
        state_next[2*p]   = DONE;
        state_next[2*p+1] = DONE;
        error_next[2*p]   = 1'b1;
        error_next[2*p+1] = 1'b1;
      end
    end

    // fill reported
    if (done_any) begin
      state_next[2*done_pair]   = FREE;
      state_next[2*done_pair+1] = FREE;
    end

    // Core reset alone drops every fetch not yet sent. Sent ones drain, so
    // their IDs are not reused before the response has come back.
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (state_next[e] == PENDING || state_next[e] == DONE) begin
          state_next[e] = FREE;
        end else if (state_next[e] == ISSUED) begin
          state_next[e] = DRAIN;
        end
      end
    end

    for (int p = 0; p < PAIRS; p++) begin
      pair_free_next[p] = state_next[2*p] == FREE && state_next[2*p+1] == FREE;
    end
  end

  // At least one and at least two free pairs, by a tree rather than a sum
  logic [PAIRS-1:0] free_any_level;
  logic [PAIRS-1:0] free_two_level;

  always_comb begin
    free_any_level = pair_free_next;
    free_two_level = '0;
    for (int width = PAIRS / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        free_two_level[i] = free_two_level[2*i] || free_two_level[2*i+1]
                         || (free_any_level[2*i] && free_any_level[2*i+1]);
        free_any_level[i] = free_any_level[2*i] || free_any_level[2*i+1];
      end
    end
  end

  // Status only, so the count is taken from the registered state
  logic [5:0] busy_count;

  always_comb begin
    busy_count = 6'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      busy_count = busy_count + 6'(entry_state[e] != FREE);
    end
  end

  always_ff @(posedge clk) begin
    if (!host_rst_n) begin
      entry_state <= '0;
      entry_ready <= '0;
      free_one    <= 1'b0;
      free_two    <= 1'b0;
      freed       <= 1'b0;
      busy        <= 6'd0;
    end else begin
      entry_state <= state_next;
      free_one    <= free_any_level[0];
      free_two    <= free_two_level[0];
      freed       <= |(pair_free_next & ~pair_free);
      busy        <= busy_count;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_ready[e] <= entry_state[e] == PENDING && !pair_blocked[e / 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_error <= error_next;
  end

  // --------------------------------------------------------------------------
  // Pair contents
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (pair_release[p]) begin
        pair_hold[p] <= 1'b0;
      end
      pair_depend[p] <= pair_depend[p] & (wb_pending | wb_failed);
    end
    if (claim_valid) begin
      pair_handle[alloc_pair]     <= {claim_way, claim_set};
      pair_conn[alloc_pair]       <= claim_conn;
      pair_hold[alloc_pair]       <= claim_dirty;
      pair_hold_index[alloc_pair] <= wb_alloc_index;
      pair_depend[alloc_pair]     <= claim_depend;
    end
  end

  // --------------------------------------------------------------------------
  // Fill completion
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_valid <= 1'b0;
    end else begin
      fill_done_valid <= done_any;
    end
  end

  always_ff @(posedge clk) begin
    fill_done_handle <= pair_handle[done_pair];
    fill_done_error  <= entry_error[2*done_pair] || entry_error[2*done_pair+1];
  end

endmodule
