// ============================================================================
// slot_controller.sv    Slot state, reference counts and victim pick
// ============================================================================

module slot_controller #(
  parameter int WAYS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // A2 set
  input  logic [6:0]   a2_set,
  input  logic [127:0] a2_set_select,

  // A3 request
  input  logic         a3_valid,
  input  logic         a3_hint,
  input  logic         a3_port,
  input  logic [23:0]  a3_conn,
  input  logic [6:0]   a3_set,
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

  // Handles kept both binary and decoded to set and way one-hot
  logic              fill_pending;
  logic [8:0]        fill_handle;
  logic              fill_error;
  logic [127:0]      fill_set_hot;
  logic [3:0]        fill_way_hot;
  logic              buffered_pending;
  logic [8:0]        buffered_slot;
  logic [127:0]      buffered_set_hot;
  logic [3:0]        buffered_way_hot;
  logic              release_pending;
  logic [8:0]        release_slot;
  logic [127:0]      release_set_hot;
  logic [3:0]        release_way_hot;
  logic [1:0]        dirty_pending;
  logic [1:0][8:0]   dirty_slot;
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
  //
  // The arbitrated release is registered before the slot count is read, so
  // a release takes effect one cycle after the port hands it over. Its set
  // and way are decoded from the pick, so the count read starts at flops.
  logic         release_turn_rx;
  logic         release_offer;
  logic         release_any;
  logic [8:0]   release_pick;
  logic [8:0]   release_handle;
  logic [127:0] release_set_read;
  logic [3:0]   release_way_read;

  assign rx_release_ready = rx_release_valid && (release_turn_rx || !tx_release_valid);
  assign tx_release_ready = tx_release_valid && !rx_release_ready;
  assign release_offer    = tx_release_valid || rx_release_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_turn_rx <= 1'b0;
      release_any     <= 1'b0;
    end else begin
      if (release_offer) begin
        release_turn_rx <= !rx_release_ready;
      end
      release_any <= release_offer;
    end
  end

  assign release_pick = rx_release_ready ? rx_release_handle : tx_release_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_set_read <= '0;
    end else begin
      release_set_read <= set_decode(release_offer, release_pick[6:0]);
    end
  end

  always_ff @(posedge clk) begin
    release_handle   <= release_pick;
    release_way_read <= way_decode(release_pick[8:7]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending     <= 1'b0;
      fill_set_hot     <= '0;
      buffered_pending <= 1'b0;
      buffered_set_hot <= '0;
      release_pending  <= 1'b0;
      release_set_hot  <= '0;
      dirty_pending    <= '0;
      dirty_set_hot    <= '0;
    end else begin
      fill_pending     <= fill_done_valid;
      fill_set_hot     <= set_decode(fill_done_valid, fill_done_handle[6:0]);
      buffered_pending <= wb_buffered_valid;
      buffered_set_hot <= set_decode(wb_buffered_valid, wb_buffered_handle[6:0]);
      release_pending  <= release_any;
      release_set_hot  <= release_set_read;
      dirty_pending    <= {rx_dirty_valid, tx_dirty_valid};
      dirty_set_hot[0] <= set_decode(tx_dirty_valid, tx_dirty_handle[6:0]);
      dirty_set_hot[1] <= set_decode(rx_dirty_valid, rx_dirty_handle[6:0]);
    end
  end

  always_ff @(posedge clk) begin
    fill_handle      <= fill_done_handle;
    fill_error       <= fill_done_error;
    fill_way_hot     <= way_decode(fill_done_handle[8:7]);
    buffered_slot    <= wb_buffered_handle;
    buffered_way_hot <= way_decode(wb_buffered_handle[8:7]);
    release_slot     <= release_handle;
    release_way_hot  <= release_way_read;
    dirty_slot[0]    <= tx_dirty_handle;
    dirty_slot[1]    <= rx_dirty_handle;
    dirty_way_hot[0] <= way_decode(tx_dirty_handle[8:7]);
    dirty_way_hot[1] <= way_decode(rx_dirty_handle[8:7]);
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

  // A3 written values, held for the next request and the next release
  logic [3:0]      written_way;
  logic [3:0][4:0] written_count;
  logic            touched;
  logic [2:0]      touched_plru;

  // --------------------------------------------------------------------------
  // Release count
  // --------------------------------------------------------------------------

  // The released slot is read in the cycle the release is taken, with that
  // cycle's fill error and release merged in. The A3 write of the same cycle
  // is too late for this read and is applied from its A4 copy instead.
  logic [4:0] release_early;
  logic       release_fill_error;
  logic       release_again;
  logic [4:0] release_base;
  logic       release_rewrite;
  logic [4:0] release_rewrite_count;
  logic [4:0] release_read;
  logic [4:0] release_next;

  always_comb begin
    release_early = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < 128; s++) begin
        release_early = release_early | ({5{release_way_read[w] && release_set_read[s]}} & slot_count[w][s]);
      end
    end
  end

  assign release_fill_error = fill_pending && fill_error && fill_handle == release_handle;
  assign release_again      = release_pending && release_slot == release_handle;

  // The A4 write lands at the same edge as the read value is registered
  logic [3:0] release_written_way;
  logic       release_written;
  logic [4:0] release_written_count;

  always_comb begin
    release_written_way   = release_way_read & written_way & {4{claim_set == release_handle[6:0]}};
    release_written       = |release_written_way;
    release_written_count = '0;
    for (int w = 0; w < 4; w++) begin
      release_written_count = release_written_count | ({5{release_written_way[w]}} & written_count[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (release_fill_error) begin
      release_base <= 5'd0;
    end else if (release_again) begin
      release_base <= release_next;
    end else if (release_written) begin
      release_base <= release_written_count;
    end else begin
      release_base <= release_early;
    end
  end

  // Set equalities for the apply cycle, taken one stage early. The claim
  // now in A3 moves to A4, and the request now in A2 moves to A3.
  logic [3:0] release_claim_way;
  logic [3:0] release_a3_way;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      release_claim_way[w] <= release_way_read[w] && release_handle[6:0] == a3_set;
      release_a3_way[w]    <= release_any && release_way_read[w] && release_handle[6:0] == a2_set;
    end
  end

  always_comb begin
    release_rewrite_count = '0;
    for (int w = 0; w < 4; w++) begin
      release_rewrite_count = release_rewrite_count | ({5{release_way_hot[w]}} & written_count[w]);
    end
  end

  assign release_rewrite = |(release_claim_way & written_way);
  assign release_read    = release_rewrite ? release_rewrite_count : release_base;

  // A release of a zero count is refused, so it writes zero back
  assign release_next = release_read == 5'd0 ? 5'd0 : release_read - 5'd1;

  // --------------------------------------------------------------------------
  // A2 set read
  // --------------------------------------------------------------------------

  logic [3:0][1:0] a2_state;
  logic [3:0][4:0] a2_count;
  logic [3:0]      a2_dirty;
  logic [2:0]      a2_plru;

  always_comb begin
    a2_state = '0;
    a2_count = '0;
    a2_dirty = '0;
    a2_plru  = '0;
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < 128; s++) begin
        a2_state[w] = a2_state[w] | ({2{a2_set_select[s]}} & slot_state[w][s]);
        a2_count[w] = a2_count[w] | ({5{a2_set_select[s]}} & slot_count[w][s]);
        a2_dirty[w] = a2_dirty[w] | (a2_set_select[s] & slot_dirty[w][s]);
      end
    end
    for (int s = 0; s < 128; s++) begin
      a2_plru = a2_plru | ({3{a2_set_select[s]}} & set_plru[s]);
    end
  end

  // Events on the A2 set, merged as the slots merge them at this edge. The
  // A4 write of the request two ahead is one of them.
  logic            written_same_set;
  logic [3:0][1:0] merged_state;
  logic [3:0][4:0] merged_count;
  logic [3:0]      merged_dirty;
  logic [2:0]      merged_plru;

  assign written_same_set = claim_set == a2_set;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [8:0] slot;
      logic       fill_on;
      logic       buffered_on;
      logic       release_on;
      logic       dirty_on;
      logic       written_on;
      logic       claimed_on;

      slot        = {2'(w), a2_set};
      fill_on     = fill_pending && fill_handle == slot;
      buffered_on = buffered_pending && buffered_slot == slot;
      release_on  = release_pending && release_slot == slot;
      dirty_on    = (dirty_pending[0] && dirty_slot[0] == slot)
                 || (dirty_pending[1] && dirty_slot[1] == slot);
      written_on  = written_same_set && written_way[w];
      claimed_on  = written_same_set && claim_valid && claim_way == 2'(w);

      merged_state[w] = a2_state[w];
      if (fill_on) begin
        merged_state[w] = fill_error ? INVALID : VALID;
      end else if (buffered_on) begin
        merged_state[w] = FILLING;
      end else if (claimed_on) begin
        merged_state[w] = claim_dirty ? EVICTING : FILLING;
      end

      merged_count[w] = a2_count[w];
      if (fill_on && fill_error) begin
        merged_count[w] = 5'd0;
      end else if (release_on) begin
        merged_count[w] = release_next;
      end else if (written_on) begin
        merged_count[w] = written_count[w];
      end

      merged_dirty[w] = (a2_dirty[w] || dirty_on) && !fill_on && !claimed_on;
    end
    merged_plru = written_same_set && touched ? touched_plru : a2_plru;
  end

  logic [3:0][1:0] copy_state;
  logic [3:0][4:0] copy_count;
  logic [3:0]      copy_dirty;
  logic [2:0]      copy_plru;

  always_ff @(posedge clk) begin
    copy_state <= merged_state;
    copy_count <= merged_count;
    copy_dirty <= merged_dirty;
    copy_plru  <= merged_plru;
  end

  // --------------------------------------------------------------------------
  // A3 forwarding
  // --------------------------------------------------------------------------

  // The copy lacks only the write of the request now in A4
  logic [3:0][1:0] read_state;
  logic [3:0][4:0] read_count;
  logic [3:0]      read_dirty;
  logic [2:0]      read_plru;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic rewritten;
      logic reclaimed;

      rewritten = a3_prev_set_equal && written_way[w];
      reclaimed = a3_prev_set_equal && claim_valid && claim_way == 2'(w);

      read_state[w] = copy_state[w];
      if (reclaimed) begin
        read_state[w] = claim_dirty ? EVICTING : FILLING;
      end
      read_count[w] = rewritten ? written_count[w] : copy_count[w];
      read_dirty[w] = copy_dirty[w] && !reclaimed;
    end
    read_plru = a3_prev_set_equal && touched ? touched_plru : copy_plru;
  end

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

  logic [3:0] candidate;
  logic [3:0] full;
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
    for (int w = 0; w < 4; w++) begin
      candidate[w] = w < WAYS && (read_state[w] == INVALID || (read_state[w] == VALID && read_count[w] == 5'd0));
      full[w]      = read_count[w] == 5'd31;
    end
  end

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
        hit_saturated = full[w];
        hit_index     = 2'(w);
      end
    end
    hit = |hit_way;
  end

  // A dirty candidate needs a free write-back entry, otherwise a clean one
  // is taken in its place.
  assign tracker_ok = claim_valid ? tracker_free_two : tracker_free_one;
  assign wb_ok      = claim_valid && claim_dirty ? wb_free_two : wb_free_one;
  assign claimable  = candidate & (~read_dirty | {4{wb_ok}});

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
  // A3 result
  // --------------------------------------------------------------------------

  // A release and an increment of one slot in one cycle cancel even at a
  // count of zero. The count then stays 0 and the release is not an error.
  logic [4:0]      claim_count;
  logic [3:0]      release_same;
  logic [3:0][4:0] increment_count;
  logic [3:0]      claim_now;
  logic [3:0]      increment_now;
  logic [3:0]      write_now;
  logic [2:0]      plru_next;

  assign claim_count = a3_hint ? 5'd0 : 5'd1;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      release_same[w]    = release_a3_way[w];
      increment_count[w] = release_same[w] ? read_count[w] : read_count[w] + 5'd1;
    end
  end

  always_comb begin
    claim_now     = {4{do_claim}} & victim_hot;
    increment_now = {4{do_increment}} & hit_way;
    write_now     = claim_now | increment_now;
    plru_next     = read_plru;
    plru_next[0]  = !touch_way[1];
    if (touch_way[1]) begin
      plru_next[2] = !touch_way[0];
    end else begin
      plru_next[1] = !touch_way[0];
    end
  end

  // --------------------------------------------------------------------------
  // Slot write in A4
  // --------------------------------------------------------------------------

  // The A3 result is written one cycle late, so the pick ends at a few
  // flops. A fill error or release at the same edge wins over the written
  // count, because both were formed with that count forwarded.
  //
  // These copies of the A4 registers keep the slot fanout off the pick's own
  // inputs, and the keep stops synthesis from merging them back.
  logic [127:0]     apply_select;
  logic [3:0]       apply_write;
  logic [3:0]       apply_claim;
  logic [3:0][4:0]  apply_count;
  logic [1:0]       apply_state;
  logic             apply_touch;
  logic [2:0]       apply_plru;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_write <= '0;
      apply_claim <= '0;
      apply_touch <= 1'b0;
    end else begin
      apply_write <= write_now;
      apply_claim <= claim_now;
      apply_touch <= do_touch;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    apply_select <= set_decode(1'b1, a3_set);
    for (int w = 0; w < 4; w++) begin
      apply_count[w] <= claim_now[w] ? claim_count : increment_count[w];
    end
    apply_state <= |(victim_hot & read_dirty) ? EVICTING : FILLING;
    apply_plru  <= plru_next;
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    for (genvar s = 0; s < 128; s++) begin : g_slot
      logic       claim_here;
      logic       write_here;
      logic       fill_done_here;
      logic       buffered_here;
      logic       release_here;
      logic       dirty_here;

      assign claim_here     = apply_claim[w] && apply_select[s];
      assign write_here     = apply_write[w] && apply_select[s];
      assign fill_done_here = fill_way_hot[w] && fill_set_hot[s];
      assign buffered_here  = buffered_way_hot[w] && buffered_set_hot[s];
      assign release_here   = release_way_hot[w] && release_set_hot[s];
      assign dirty_here     = (dirty_way_hot[0][w] && dirty_set_hot[0][s])
                           || (dirty_way_hot[1][w] && dirty_set_hot[1][s]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_state[w][s] <= INVALID;
          slot_count[w][s] <= 5'd0;
          slot_dirty[w][s] <= 1'b0;
        end else begin
          if (fill_done_here) begin
            slot_state[w][s] <= fill_error ? INVALID : VALID;
          end else if (buffered_here) begin
            slot_state[w][s] <= FILLING;
          end else if (claim_here) begin
            slot_state[w][s] <= apply_state;
          end

          if (fill_done_here && fill_error) begin
            slot_count[w][s] <= 5'd0;
          end else if (release_here) begin
            slot_count[w][s] <= release_next;
          end else if (write_here) begin
            slot_count[w][s] <= apply_count[w];
          end

          slot_dirty[w][s] <= (slot_dirty[w][s] || dirty_here) && !fill_done_here && !claim_here;
        end
      end
    end
  end

  for (genvar s = 0; s < 128; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_plru[s] <= 3'd0;
      end else if (apply_touch && apply_select[s]) begin
        set_plru[s] <= apply_plru;
      end
    end
  end

  // --------------------------------------------------------------------------
  // A4 registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid      <= 1'b0;
      written_way      <= '0;
      touched          <= 1'b0;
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
      written_way      <= write_now;
      touched          <= do_touch;
      result_tx_valid  <= a3_valid && !a3_hint && !a3_port;
      result_rx_valid  <= a3_valid && !a3_hint && a3_port;
      ev_acq_hit       <= count_hit;
      ev_acq_miss      <= count_miss;
      ev_hint_claim    <= count_hint_claim;
      ev_hint_drop     <= count_hint_drop;
      ev_fill_error    <= fill_pending && fill_error;
      ev_release_error <= release_pending && release_read == 5'd0 && !(|(release_same & increment_now));
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      written_count[w] <= claim_now[w] ? claim_count : increment_count[w];
    end
    touched_plru   <= plru_next;
    claim_set      <= a3_set;
    claim_way      <= victim;
    claim_conn     <= a3_conn;
    claim_partner  <= tags[{victim[1], !victim[0]}];
    claim_dirty    <= |(victim_hot & read_dirty);
    claim_old_conn <= tags[victim];
    result_action  <= action;
    result_conn    <= a3_conn;
    result_handle  <= respond_error ? 9'd0 : {do_claim ? victim : hit_index, a3_set};
    result_error   <= respond_error;
    result_wake    <= wake;
  end

  always_ff @(posedge clk) begin
    sts_core_in_reset <= !rst_n;
  end

endmodule
