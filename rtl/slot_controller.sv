// ============================================================================
// slot_controller.sv    Slot state, reference counts and victim pick
// ============================================================================

module slot_controller #(
  parameter int WAYS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // A3 request
  input  logic         a3_valid,
  input  logic         a3_hint,
  input  logic         a3_port,
  input  logic [23:0]  a3_conn,
  input  logic [6:0]   a3_set,
  input  logic [127:0] a3_set_select,
  input  logic [3:0]   a3_match,
  input  logic [95:0]  a3_tags,
  input  logic         a3_prev_set_equal,
  input  logic         a3_prev_conn_equal,
  input  logic         a3_wb_pending,
  input  logic         a3_wb_failed,

  // configuration and resources
  input  logic         cfg_hint_enable,
  input  logic         tracker_free_one,
  input  logic         tracker_free_two,
  input  logic         wb_free_one,
  input  logic         wb_free_two,
  input  logic         tracker_freed,
  input  logic         wb_freed,

  // slot events
  input  logic         fill_done_valid,
  input  logic [8:0]   fill_done_handle,
  input  logic         fill_done_error,
  input  logic         wb_buffered_valid,
  input  logic [8:0]   wb_buffered_handle,
  input  logic         tx_release_valid,
  input  logic [8:0]   tx_release_handle,
  output logic         tx_release_ready,
  input  logic         rx_release_valid,
  input  logic [8:0]   rx_release_handle,
  output logic         rx_release_ready,
  input  logic         tx_dirty_valid,
  input  logic [8:0]   tx_dirty_handle,
  input  logic         rx_dirty_valid,
  input  logic [8:0]   rx_dirty_handle,

  // A4 claim
  output logic         claim_valid,
  output logic [6:0]   claim_set,
  output logic [1:0]   claim_way,
  output logic [23:0]  claim_conn,
  output logic [23:0]  claim_partner,
  output logic         claim_dirty,
  output logic [23:0]  claim_old_conn,

  // A4 result toward the acquire ports
  output logic         result_tx_valid,
  output logic         result_rx_valid,
  output logic [1:0]   result_action,
  output logic [23:0]  result_conn,
  output logic [8:0]   result_handle,
  output logic         result_error,
  output logic         result_wake,

  // fill done as applied, and replay wake-up
  output logic         fill_event_valid,
  output logic [8:0]   fill_event_handle,
  output logic         fill_event_error,
  output logic         wake,

  // statistics and status
  output logic         ev_acq_hit,
  output logic         ev_acq_miss,
  output logic         ev_hint_claim,
  output logic         ev_hint_drop,
  output logic         ev_fill_error,
  output logic         ev_release_error,
  output logic         sts_core_in_reset
);

  localparam logic [1:0] INVALID  = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] VALID    = 2'd2;
  localparam logic [1:0] EVICTING = 2'd3;

  localparam logic [1:0] RESPOND  = 2'd0;
  localparam logic [1:0] WAIT     = 2'd1;
  localparam logic [1:0] REPLAY   = 2'd2;

  // --------------------------------------------------------------------------
  // Event decode registers
  // --------------------------------------------------------------------------

  // Handles decoded to set and way one-hot
  logic         fill_pending;
  logic [8:0]   fill_handle;
  logic         fill_error;
  logic [127:0] fill_set_hot;
  logic [3:0]   fill_way_hot;
  logic [127:0] buffered_set_hot;
  logic [3:0]   buffered_way_hot;
  logic         release_pending;
  logic [8:0]   release_slot;
  logic [127:0] release_set_hot;
  logic [3:0]   release_way_hot;
  logic [1:0][127:0] dirty_set_hot;
  logic [1:0][3:0]   dirty_way_hot;

  function automatic logic [127:0] set_decode(input logic valid, input logic [6:0] set);
    logic [127:0] hot;
    hot = '0;
    hot[set] = valid;
    return hot;
  endfunction

  function automatic logic [3:0] way_decode(input logic [1:0] way);
    logic [3:0] hot;
    hot = '0;
    hot[way] = 1'b1;
    return hot;
  endfunction

  // Release arbitration
  logic       release_turn_rx;
  logic       release_any;
  logic [8:0] release_handle;

  assign rx_release_ready = rx_release_valid && (release_turn_rx || !tx_release_valid);
  assign tx_release_ready = tx_release_valid && !rx_release_ready;
  assign release_any      = tx_release_valid || rx_release_valid;
  assign release_handle   = rx_release_ready ? rx_release_handle : tx_release_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_turn_rx <= 1'b0;
    end else if (release_any) begin
      release_turn_rx <= !rx_release_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending     <= 1'b0;
      fill_set_hot     <= '0;
      buffered_set_hot <= '0;
      release_pending  <= '0;
      release_set_hot  <= '0;
      dirty_set_hot    <= '0;
    end else begin
      fill_pending        <= fill_done_valid;
      fill_set_hot        <= set_decode(fill_done_valid, fill_done_handle[6:0]);
      buffered_set_hot    <= set_decode(wb_buffered_valid, wb_buffered_handle[6:0]);
      release_pending     <= release_any;
      release_set_hot     <= set_decode(release_any, release_handle[6:0]);
      dirty_set_hot[0]    <= set_decode(tx_dirty_valid, tx_dirty_handle[6:0]);
      dirty_set_hot[1]    <= set_decode(rx_dirty_valid, rx_dirty_handle[6:0]);
    end
  end

  always_ff @(posedge clk) begin
    fill_handle        <= fill_done_handle;
    fill_error         <= fill_done_error;
    fill_way_hot       <= way_decode(fill_done_handle[8:7]);
    buffered_way_hot   <= way_decode(wb_buffered_handle[8:7]);
    release_slot       <= release_handle;
    release_way_hot    <= way_decode(release_handle[8:7]);
    dirty_way_hot[0]   <= way_decode(tx_dirty_handle[8:7]);
    dirty_way_hot[1]   <= way_decode(rx_dirty_handle[8:7]);
  end

  assign fill_event_valid  = fill_pending;
  assign fill_event_handle = fill_handle;
  assign fill_event_error  = fill_error;
  assign wake              = fill_pending || release_pending || tracker_freed || wb_freed;

  // --------------------------------------------------------------------------
  // Slot and set storage
  // --------------------------------------------------------------------------

  logic [WAYS-1:0][127:0][1:0] slot_state;
  logic [WAYS-1:0][127:0][4:0] slot_count;
  logic [WAYS-1:0][127:0]      slot_dirty;
  logic [127:0][2:0]           set_plru;

  // Per-slot flags ahead of the set read
  logic [WAYS-1:0][127:0]      slot_candidate;
  logic [WAYS-1:0][127:0]      slot_full;

  // --------------------------------------------------------------------------
  // A3 set read
  // --------------------------------------------------------------------------

  // One-hot AND-OR read
  logic [3:0][1:0] read_state;
  logic [3:0]      read_candidate;
  logic [3:0]      read_full;
  logic [3:0][4:0] read_count;
  logic [3:0]      read_dirty;
  logic [2:0]      read_plru;

  always_comb begin
    read_state     = '0;
    read_candidate = '0;
    read_full      = '0;
    read_count     = '0;
    read_dirty     = '0;
    read_plru      = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < 128; s++) begin
        read_state[w]     = read_state[w] | ({2{a3_set_select[s]}} & slot_state[w][s]);
        read_candidate[w] = read_candidate[w] | (a3_set_select[s] & slot_candidate[w][s]);
        read_full[w]      = read_full[w] | (a3_set_select[s] & slot_full[w][s]);
        read_count[w]     = read_count[w] | ({5{a3_set_select[s]}} & slot_count[w][s]);
        read_dirty[w]     = read_dirty[w] | (a3_set_select[s] & slot_dirty[w][s]);
      end
    end
    for (int s = 0; s < 128; s++) begin
      read_plru = read_plru | ({3{a3_set_select[s]}} & set_plru[s]);
    end
  end

  // --------------------------------------------------------------------------
  // A3 forwarding
  // --------------------------------------------------------------------------

  logic [3:0][23:0] tags_in;
  logic [3:0][23:0] tags;
  logic [3:0]       match;
  logic             prev_claim;
  logic             wb_pending;
  logic [3:0]       fill_here;

  assign tags_in    = a3_tags;
  assign prev_claim = claim_valid && a3_prev_set_equal;
  assign wb_pending = a3_wb_pending || (prev_claim && claim_dirty && a3_match[claim_way]);

  // The claim in A4 was decided after this request read its tags
  always_comb begin
    tags  = tags_in;
    match = a3_match;
    if (prev_claim) begin
      tags[claim_way]  = claim_conn;
      match[claim_way] = a3_prev_conn_equal;
    end
  end

  // Fill done in the same cycle is seen as already applied
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      fill_here[w] = fill_pending && fill_way_hot[w] && fill_handle[6:0] == a3_set;
    end
  end

  // --------------------------------------------------------------------------
  // A3 hit and victim pick
  // --------------------------------------------------------------------------

  logic [3:0] hit_way;
  logic       hit;
  logic       hit_failed;
  logic       hit_ready;
  logic       hit_saturated;
  logic [1:0] hit_index;
  logic       tracker_ok;
  logic       wb_ok;
  logic [3:0] claimable;
  logic       left_any;
  logic       right_any;
  logic       go_right;
  logic       left_pick;
  logic       right_pick;
  logic [1:0] victim;
  logic [3:0] victim_hot;
  logic       can_claim;

  always_comb begin
    hit_failed    = 1'b0;
    hit_ready     = 1'b0;
    hit_saturated = 1'b0;
    hit_index     = 2'd0;
    for (int w = 0; w < 4; w++) begin
      hit_way[w] = match[w] && read_state[w] != INVALID;
      if (hit_way[w]) begin
        hit_failed    = fill_here[w] && fill_error;
        hit_ready     = read_state[w] == VALID || (fill_here[w] && !fill_error);
        hit_saturated = read_full[w];
        hit_index     = 2'(w);
      end
    end
    hit = |hit_way;
  end

  // A dirty candidate needs a free write-back entry, otherwise a clean one
  // is taken in its place.
  assign tracker_ok = claim_valid ? tracker_free_two : tracker_free_one;
  assign wb_ok      = claim_valid && claim_dirty ? wb_free_two : wb_free_one;
  assign claimable  = read_candidate & (~read_dirty | {4{wb_ok}});

  // Tree pseudo-LRU over the claimable ways: bit 0 picks the pair, bits 1
  // and 2 pick within the low and high pair, each pointing at the older side.
  always_comb begin
    left_any   = claimable[0] || claimable[1];
    right_any  = claimable[2] || claimable[3];
    go_right   = right_any && (read_plru[0] || !left_any);
    left_pick  = claimable[1] && (read_plru[1] || !claimable[0]);
    right_pick = claimable[3] && (read_plru[2] || !claimable[2]);
    victim     = go_right ? {1'b1, right_pick} : {1'b0, left_pick};
    victim_hot = 4'b0001 << victim;
    can_claim  = (left_any || right_any) && tracker_ok;
  end

  // --------------------------------------------------------------------------
  // A3 decision
  // --------------------------------------------------------------------------

  logic       do_claim;
  logic       do_increment;
  logic       do_touch;
  logic [1:0] touch_way;
  logic [1:0] action;
  logic       respond_error;
  logic       count_hit;
  logic       count_miss;
  logic       count_hint_claim;
  logic       count_hint_drop;

  always_comb begin
    do_claim         = 1'b0;
    do_increment     = 1'b0;
    action           = REPLAY;
    respond_error    = 1'b0;
    count_hit        = 1'b0;
    count_miss       = 1'b0;
    count_hint_claim = 1'b0;
    count_hint_drop  = 1'b0;

    // demand acquire
    if (a3_valid && !a3_hint) begin
      if (hit) begin
        if (hit_failed) begin
          action        = RESPOND;
          respond_error = 1'b1;
        end else if (!hit_saturated) begin
          do_increment = 1'b1;
          action       = hit_ready ? RESPOND : WAIT;
          count_hit    = hit_ready;
        end
      end else if (a3_wb_failed) begin
        action        = RESPOND;
        respond_error = 1'b1;
      end else if (can_claim) begin
        do_claim   = 1'b1;
        action     = WAIT;
        count_miss = 1'b1;
      end
    end

    // hint
    if (a3_valid && a3_hint) begin
      if (cfg_hint_enable && !hit && !wb_pending && !a3_wb_failed && can_claim) begin
        do_claim         = 1'b1;
        count_hint_claim = 1'b1;
      end else begin
        count_hint_drop = 1'b1;
      end
    end

    do_touch  = do_claim || do_increment;
    touch_way = do_claim ? victim : hit_index;
  end

  // --------------------------------------------------------------------------
  // Slot update
  // --------------------------------------------------------------------------

  logic [3:0] claim_now;
  logic [3:0] write_now;
  logic [2:0] plru_next;

  always_comb begin
    claim_now     = {4{do_claim}} & victim_hot;
    write_now     = claim_now | ({4{do_increment}} & hit_way);
    plru_next     = read_plru;
    plru_next[0]  = !touch_way[1];
    if (touch_way[1]) begin
      plru_next[2] = !touch_way[0];
    end else begin
      plru_next[1] = !touch_way[0];
    end
  end

  // Released slot count
  logic [4:0] release_read;
  logic       release_apply;
  logic [4:0] release_count;

  always_comb begin
    release_read = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < 128; s++) begin
        release_read = release_read | ({5{release_way_hot[w] && release_set_hot[s]}} & slot_count[w][s]);
      end
    end
  end

  assign release_apply = release_pending && release_read != 5'd0;
  assign release_count = release_read - 5'd1;

  // Count written by A3, merged with a release of the same slot
  logic       release_same;
  logic [4:0] hit_count;
  logic [4:0] write_count;

  assign release_same = release_apply && release_slot == {hit_index, a3_set};
  assign hit_count    = read_count[hit_index];

  always_comb begin
    if (do_claim) begin
      write_count = a3_hint ? 5'd0 : 5'd1;
    end else if (release_same) begin
      write_count = hit_count;
    end else begin
      write_count = hit_count + 5'd1;
    end
  end

  // The late A3 result only drives the last select of each slot
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    for (genvar s = 0; s < 128; s++) begin : g_slot
      logic       claim_here;
      logic       write_here;
      logic       fill_done_here;
      logic       buffered_here;
      logic       release_here;
      logic       dirty_here;
      logic [1:0] state;
      logic [4:0] count;
      logic [1:0] state_base;
      logic [4:0] count_base;
      logic       dirty_base;

      assign state          = slot_state[w][s];
      assign count          = slot_count[w][s];
      assign claim_here     = claim_now[w] && a3_set_select[s];
      assign write_here     = write_now[w] && a3_set_select[s];
      assign fill_done_here = fill_way_hot[w] && fill_set_hot[s];
      assign buffered_here  = buffered_way_hot[w] && buffered_set_hot[s];
      assign release_here   = release_way_hot[w] && release_set_hot[s] && release_apply;
      assign dirty_here     = (dirty_way_hot[0][w] && dirty_set_hot[0][s])
                           || (dirty_way_hot[1][w] && dirty_set_hot[1][s]);

      assign slot_candidate[w][s] = state == INVALID || (state == VALID && count == 5'd0);
      assign slot_full[w][s]      = count == 5'd31;

      always_comb begin
        state_base = state;
        if (fill_done_here) begin
          state_base = fill_error ? INVALID : VALID;
        end else if (buffered_here) begin
          state_base = FILLING;
        end

        count_base = count;
        if (fill_done_here && fill_error) begin
          count_base = 5'd0;
        end else if (release_here) begin
          count_base = release_count;
        end

        dirty_base = (slot_dirty[w][s] || dirty_here) && !fill_done_here;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_state[w][s] <= INVALID;
          slot_count[w][s] <= 5'd0;
          slot_dirty[w][s] <= 1'b0;
        end else begin
          slot_state[w][s] <= claim_here ? (slot_dirty[w][s] ? EVICTING : FILLING) : state_base;
          slot_count[w][s] <= write_here ? write_count : count_base;
          slot_dirty[w][s] <= dirty_base && !claim_here;
        end
      end
    end
  end

  for (genvar s = 0; s < 128; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_plru[s] <= 3'd0;
      end else if (do_touch && a3_set_select[s]) begin
        set_plru[s] <= plru_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // A4 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid      <= 1'b0;
      result_tx_valid  <= 1'b0;
      result_rx_valid  <= 1'b0;
      ev_acq_hit       <= 1'b0;
      ev_acq_miss      <= 1'b0;
      ev_hint_claim    <= 1'b0;
      ev_hint_drop     <= 1'b0;
      ev_fill_error    <= 1'b0;
      ev_release_error <= 1'b0;
    end else begin
      claim_valid      <= do_claim;
      result_tx_valid  <= a3_valid && !a3_hint && !a3_port;
      result_rx_valid  <= a3_valid && !a3_hint && a3_port;
      ev_acq_hit       <= count_hit;
      ev_acq_miss      <= count_miss;
      ev_hint_claim    <= count_hint_claim;
      ev_hint_drop     <= count_hint_drop;
      ev_fill_error    <= fill_pending && fill_error;
      ev_release_error <= release_pending && release_read == 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    claim_set      <= a3_set;
    claim_way      <= victim;
    claim_conn     <= a3_conn;
    claim_partner  <= tags[{victim[1], !victim[0]}];
    claim_dirty    <= |(victim_hot & read_dirty);
    claim_old_conn <= tags[victim];
    result_action  <= action;
    result_conn    <= a3_conn;
    result_handle  <= {do_claim ? victim : hit_index, a3_set};
    result_error   <= respond_error;
    result_wake    <= wake;
  end

  always_ff @(posedge clk) begin
    sts_core_in_reset <= !rst_n;
  end

endmodule
