// ============================================================================
// acquire_port.sv    Engine acquire, release and response front end
// ============================================================================

module acquire_port #(
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // engine acquire and release
  input  logic        acq_req_valid,
  output logic        acq_req_ready,
  input  logic [23:0] acq_req_conn_id,
  output logic        acq_rsp_valid,
  input  logic        acq_rsp_ready,
  output logic [23:0] acq_rsp_conn_id,
  output logic [8:0]  acq_rsp_handle,
  output logic        acq_rsp_error,
  input  logic        acq_rel_valid,
  output logic        acq_rel_ready,
  input  logic [8:0]  acq_rel_handle,

  // engine row updates and reads
  input  logic        wr_accept,
  input  logic        dirty_valid,
  input  logic        rd_accept,
  input  logic        rd_done,

  // requests toward A1
  output logic        new_valid,
  output logic [23:0] new_conn,
  output logic [6:0]  new_set,
  input  logic        new_take,
  output logic        replay_valid,
  output logic [23:0] replay_conn,
  output logic [6:0]  replay_set,
  input  logic        replay_take,

  // A4 result for this port
  input  logic        result_valid,
  input  logic [1:0]  result_action,
  input  logic [23:0] result_conn,
  input  logic [8:0]  result_handle,
  input  logic        result_error,
  input  logic        result_wake,

  // slot events
  input  logic        fill_event_valid,
  input  logic [8:0]  fill_event_handle,
  input  logic        fill_event_error,
  input  logic        wake,

  // release toward the slot controller
  output logic        release_valid,
  output logic [8:0]  release_handle,
  input  logic        release_ready
);

  localparam logic [1:0] RESPOND = 2'd0;
  localparam logic [1:0] WAIT    = 2'd1;
  localparam logic [1:0] REPLAY  = 2'd2;

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] PARKED  = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;
  localparam logic [1:0] READY   = 2'd3;

  localparam int INDEX_BITS = $clog2(CREDITS);

  // The set index travels with each request, so that A1 only selects it
  function automatic logic [6:0] set_hash(input logic [23:0] conn);
    return conn[6:0] ^ conn[13:7] ^ conn[20:14] ^ {4'd0, conn[23:21]};
  endfunction

  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic                  request_accept;
  logic                  response_accept;
  logic [INDEX_BITS:0]   outstanding;

  assign request_accept  = acq_req_valid && acq_req_ready;
  assign response_accept = acq_rsp_valid && acq_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + (INDEX_BITS+1)'(request_accept) - (INDEX_BITS+1)'(response_accept);
    end
  end

  // --------------------------------------------------------------------------
  // A0 request queue
  // --------------------------------------------------------------------------

  logic [1:0][23:0] input_entry;
  logic [1:0][6:0]  input_set;
  logic             input_head;
  logic             input_tail;
  logic [1:0]       input_count;

  assign acq_req_ready = running && input_count != 2'd2 && outstanding != (INDEX_BITS+1)'(CREDITS);
  assign new_valid     = input_count != 2'd0;
  assign new_conn      = input_entry[input_head];
  assign new_set       = input_set[input_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_head  <= 1'b0;
      input_tail  <= 1'b0;
      input_count <= 2'd0;
    end else begin
      if (request_accept) begin
        input_tail <= !input_tail;
      end
      if (new_take) begin
        input_head <= !input_head;
      end
      input_count <= input_count + 2'(request_accept) - 2'(new_take);
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      input_entry[input_tail] <= acq_req_conn_id;
      input_set[input_tail]   <= set_hash(acq_req_conn_id);
    end
  end

  // --------------------------------------------------------------------------
  // Request table
  // --------------------------------------------------------------------------

  logic [CREDITS-1:0][1:0]  entry_state;
  logic [CREDITS-1:0]       entry_armed;
  logic [CREDITS-1:0][23:0] entry_conn;
  logic [CREDITS-1:0][8:0]  entry_handle;
  logic [CREDITS-1:0]       entry_error;

  logic [CREDITS-1:0]       is_free;
  logic [CREDITS-1:0]       is_ready;
  logic [CREDITS-1:0]       is_armed;
  logic [CREDITS-1:0]       fill_match;

  always_comb begin
    for (int i = 0; i < CREDITS; i++) begin
      is_free[i]    = entry_state[i] == FREE;
      is_ready[i]   = entry_state[i] == READY;
      is_armed[i]   = entry_state[i] == PARKED && entry_armed[i];
      fill_match[i] = entry_state[i] == WAITING && fill_event_valid && entry_handle[i] == fill_event_handle;
    end
  end

  // Lowest free entry
  logic [INDEX_BITS-1:0] free_index;

  always_comb begin
    free_index = '0;
    for (int i = CREDITS - 1; i >= 0; i--) begin
      if (is_free[i]) begin
        free_index = INDEX_BITS'(i);
      end
    end
  end

  // Round-robin pick after the previous one
  function automatic logic [INDEX_BITS-1:0] rotate_pick(
    input logic [CREDITS-1:0]    request,
    input logic [INDEX_BITS-1:0] last
  );
    logic [INDEX_BITS-1:0] pick;
    logic [INDEX_BITS-1:0] index;
    pick = '0;
    for (int step = CREDITS; step >= 1; step--) begin
      index = last + INDEX_BITS'(step);
      if (request[index]) begin
        pick = index;
      end
    end
    return pick;
  endfunction

  // --------------------------------------------------------------------------
  // Response output
  // --------------------------------------------------------------------------

  // The port is driven by the output register, or by the A4 result registers
  // while the output register is empty. A result shown that way and not taken
  // moves into the output register, so the payload holds until taken.
  logic                  out_valid;
  logic [23:0]           out_conn;
  logic [8:0]            out_handle;
  logic                  out_error;
  logic [INDEX_BITS-1:0] ready_last;
  logic [INDEX_BITS-1:0] ready_pick;
  logic                  ready_any;
  logic                  result_respond;
  logic                  result_shown;
  logic                  result_hold;
  logic                  output_free;
  logic                  table_load;

  assign ready_any      = |is_ready;
  assign ready_pick     = rotate_pick(is_ready, ready_last);
  assign result_respond = result_valid && result_action == RESPOND;
  assign result_shown   = result_respond && !out_valid;

  assign acq_rsp_valid   = out_valid || result_respond;
  assign acq_rsp_conn_id = out_valid ? out_conn : result_conn;
  assign acq_rsp_handle  = out_valid ? out_handle : result_handle;
  assign acq_rsp_error   = out_valid ? out_error : result_error;

  assign output_free = !acq_rsp_valid || acq_rsp_ready;
  assign result_hold = result_shown && !acq_rsp_ready;
  assign table_load  = ready_any && output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      ready_last <= '0;
    end else begin
      if (result_hold) begin
        out_valid <= 1'b1;
      end else if (output_free) begin
        out_valid <= ready_any;
      end
      if (table_load) begin
        ready_last <= ready_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_hold) begin
      out_conn   <= result_conn;
      out_handle <= result_handle;
      out_error  <= result_error;
    end else if (table_load) begin
      out_conn   <= entry_conn[ready_pick];
      out_handle <= entry_handle[ready_pick];
      out_error  <= entry_error[ready_pick];
    end
  end

  // Every result not shown at once goes into the table
  logic result_store;

  assign result_store = result_valid && !result_shown;

  // --------------------------------------------------------------------------
  // Replay output
  // --------------------------------------------------------------------------

  logic [INDEX_BITS-1:0] replay_last;
  logic [INDEX_BITS-1:0] replay_pick;
  logic                  replay_load;

  assign replay_pick = rotate_pick(is_armed, replay_last);
  assign replay_load = (!replay_valid || replay_take) && |is_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      replay_last  <= '0;
    end else begin
      if (replay_load) begin
        replay_valid <= 1'b1;
        replay_last  <= replay_pick;
      end else if (replay_take) begin
        replay_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_conn <= entry_conn[replay_pick];
      replay_set  <= set_hash(entry_conn[replay_pick]);
    end
  end

  // --------------------------------------------------------------------------
  // Table update
  // --------------------------------------------------------------------------

  logic result_fill_match;

  assign result_fill_match = fill_event_valid && fill_event_handle == result_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_state <= '0;
      entry_armed <= '0;
    end else begin
      for (int i = 0; i < CREDITS; i++) begin

        // leaving the table
        if (table_load && ready_pick == INDEX_BITS'(i)) begin
          entry_state[i] <= FREE;
        end
        if (replay_load && replay_pick == INDEX_BITS'(i)) begin
          entry_state[i] <= FREE;
        end

        // fill done for a waiting acquire
        if (fill_match[i]) begin
          entry_state[i] <= READY;
        end

        // replay wake-up
        if (wake) begin
          entry_armed[i] <= 1'b1;
        end

        // new result
        if (result_store && free_index == INDEX_BITS'(i)) begin
          entry_armed[i] <= result_wake || wake;
          case (result_action)
            WAIT:    entry_state[i] <= result_fill_match ? READY : WAITING;
            REPLAY:  entry_state[i] <= PARKED;
            default: entry_state[i] <= READY;
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CREDITS; i++) begin
      if (fill_match[i]) begin
        entry_error[i] <= fill_event_error;
        if (fill_event_error) begin
          entry_handle[i] <= 9'd0;
        end
      end
      if (result_store && free_index == INDEX_BITS'(i)) begin
        entry_conn[i]   <= result_conn;
        entry_handle[i] <= result_handle;
        entry_error[i]  <= result_error;
        if (result_action == WAIT && result_fill_match) begin
          entry_error[i] <= fill_event_error;
        end
        if (result_error || (result_action == WAIT && result_fill_match && fill_event_error)) begin
          entry_handle[i] <= 9'd0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Release queue
  // --------------------------------------------------------------------------

  // A release waits until every row update and read that this engine
  // accepted up to the release has reached its bank. The engine ports
  // complete them in acceptance order, so counters are enough.
  logic [4:0] writes_open;
  logic [4:0] reads_open;
  logic [4:0] writes_open_next;
  logic [4:0] reads_open_next;

  assign writes_open_next = writes_open + 5'(wr_accept) - 5'(dirty_valid);
  assign reads_open_next  = reads_open + 5'(rd_accept) - 5'(rd_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_open <= 5'd0;
      reads_open  <= 5'd0;
    end else begin
      writes_open <= writes_open_next;
      reads_open  <= reads_open_next;
    end
  end

  logic [1:0][8:0] release_entry;
  logic [1:0][4:0] release_writes;
  logic [1:0][4:0] release_reads;
  logic            release_head;
  logic            release_tail;
  logic [1:0]      release_count;
  logic            release_push;
  logic            release_pop;

  assign acq_rel_ready = running && release_count != 2'd2;
  assign release_push  = acq_rel_valid && acq_rel_ready;
  assign release_pop   = release_count != 2'd0
                      && release_writes[release_head] == 5'd0
                      && release_reads[release_head] == 5'd0
                      && (!release_valid || release_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_head  <= 1'b0;
      release_tail  <= 1'b0;
      release_count <= 2'd0;
      release_valid <= 1'b0;
    end else begin
      if (release_push) begin
        release_tail <= !release_tail;
      end
      if (release_pop) begin
        release_head <= !release_head;
      end
      release_count <= release_count + 2'(release_push) - 2'(release_pop);
      release_valid <= release_pop || (release_valid && !release_ready);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (release_writes[i] != 5'd0 && dirty_valid) begin
        release_writes[i] <= release_writes[i] - 5'd1;
      end
      if (release_reads[i] != 5'd0 && rd_done) begin
        release_reads[i] <= release_reads[i] - 5'd1;
      end
    end
    if (release_push) begin
      release_entry[release_tail]  <= acq_rel_handle;
      release_writes[release_tail] <= writes_open_next;
      release_reads[release_tail]  <= reads_open_next;
    end
    if (release_pop) begin
      release_handle <= release_entry[release_head];
    end
  end

endmodule
