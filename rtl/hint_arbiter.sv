// ============================================================================
// hint_arbiter.sv    Hint queues and A1 request arbitration
// ============================================================================

module hint_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // prefetch hints
  input  logic        sched_hint_valid,
  output logic        sched_hint_ready,
  input  logic [23:0] sched_hint_conn_id,
  input  logic        parse_hint_valid,
  output logic        parse_hint_ready,
  input  logic [23:0] parse_hint_conn_id,

  // replayed acquires
  input  logic        tx_replay_valid,
  input  logic [23:0] tx_replay_conn,
  input  logic [6:0]  tx_replay_set,
  output logic        tx_replay_take,
  input  logic        rx_replay_valid,
  input  logic [23:0] rx_replay_conn,
  input  logic [6:0]  rx_replay_set,
  output logic        rx_replay_take,

  // new acquires
  input  logic        tx_new_valid,
  input  logic [23:0] tx_new_conn,
  input  logic [6:0]  tx_new_set,
  output logic        tx_new_take,
  input  logic        rx_new_valid,
  input  logic [23:0] rx_new_conn,
  input  logic [6:0]  rx_new_set,
  output logic        rx_new_take,

  // claim tag write in A4 takes the A1 slot
  input  logic        tag_write_busy,

  // A1 request
  output logic        a1_valid,
  output logic        a1_hint,
  output logic        a1_port,
  output logic [23:0] a1_conn,
  output logic [6:0]  a1_set
);

  // --------------------------------------------------------------------------
  // Hint queues
  // --------------------------------------------------------------------------

  localparam int DEPTH = 4;

  // The set index is formed as a hint is queued, so that A1 only selects it
  function automatic logic [6:0] set_hash(input logic [23:0] conn);
    return conn[6:0] ^ conn[13:7] ^ conn[20:14] ^ {4'd0, conn[23:21]};
  endfunction

  logic [1:0]        in_valid;
  logic [1:0][23:0]  in_conn;
  logic [1:0]        in_ready;
  logic [1:0]        out_valid;
  logic [1:0][23:0]  out_conn;
  logic [1:0][6:0]   out_set;
  logic [1:0]        out_take;

  assign in_valid         = {parse_hint_valid, sched_hint_valid};
  assign in_conn          = {parse_hint_conn_id, sched_hint_conn_id};
  assign sched_hint_ready = in_ready[0];
  assign parse_hint_ready = in_ready[1];

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic [DEPTH-1:0][23:0] entry;
    logic [DEPTH-1:0][6:0]  entry_set;
    logic [1:0]             head;
    logic [1:0]             tail;
    logic [2:0]             count;
    logic                   running;
    logic                   push;
    logic                   pop;

    assign in_ready[q]  = running && count != 3'(DEPTH);
    assign push         = in_valid[q] && in_ready[q];
    assign pop          = out_take[q];
    assign out_valid[q] = count != 3'd0;
    assign out_conn[q]  = entry[head];
    assign out_set[q]   = entry_set[head];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head    <= 2'd0;
        tail    <= 2'd0;
        count   <= 3'd0;
        running <= 1'b0;
      end else begin
        running <= 1'b1;
        if (push) begin
          tail <= tail + 2'd1;
        end
        if (pop) begin
          head <= head + 2'd1;
        end
        count <= count + 3'(push) - 3'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry[tail]     <= in_conn[q];
        entry_set[tail] <= set_hash(in_conn[q]);
      end
    end
  end

  logic        sched_valid;
  logic [23:0] sched_conn;
  logic [6:0]  sched_set;
  logic        sched_take;
  logic        parse_valid;
  logic [23:0] parse_conn;
  logic [6:0]  parse_set;
  logic        parse_take;

  assign sched_valid = out_valid[0];
  assign sched_conn  = out_conn[0];
  assign sched_set   = out_set[0];
  assign parse_valid = out_valid[1];
  assign parse_conn  = out_conn[1];
  assign parse_set   = out_set[1];
  assign out_take    = {parse_take, sched_take};

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  logic replay_turn_rx;
  logic new_turn_rx;
  logic hint_turn_parse;

  logic grant_replay;
  logic grant_new;
  logic grant_hint;
  logic pick_replay_rx;
  logic pick_new_rx;
  logic pick_hint_parse;

  always_comb begin
    grant_replay    = !tag_write_busy && (tx_replay_valid || rx_replay_valid);
    grant_new       = !tag_write_busy && !grant_replay && (tx_new_valid || rx_new_valid);
    grant_hint      = !tag_write_busy && !grant_replay && !grant_new && (sched_valid || parse_valid);

    pick_replay_rx  = rx_replay_valid && (replay_turn_rx || !tx_replay_valid);
    pick_new_rx     = rx_new_valid && (new_turn_rx || !tx_new_valid);
    pick_hint_parse = parse_valid && (hint_turn_parse || !sched_valid);

    tx_replay_take  = grant_replay && !pick_replay_rx;
    rx_replay_take  = grant_replay && pick_replay_rx;
    tx_new_take     = grant_new && !pick_new_rx;
    rx_new_take     = grant_new && pick_new_rx;
    sched_take      = grant_hint && !pick_hint_parse;
    parse_take      = grant_hint && pick_hint_parse;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_turn_rx  <= 1'b0;
      new_turn_rx     <= 1'b0;
      hint_turn_parse <= 1'b0;
    end else begin
      if (grant_replay) begin
        replay_turn_rx <= !pick_replay_rx;
      end
      if (grant_new) begin
        new_turn_rx <= !pick_new_rx;
      end
      if (grant_hint) begin
        hint_turn_parse <= !pick_hint_parse;
      end
    end
  end

  // --------------------------------------------------------------------------
  // A1 request
  // --------------------------------------------------------------------------

  always_comb begin
    a1_valid = grant_replay || grant_new || grant_hint;
    a1_hint  = grant_hint;
    a1_port  = 1'b0;
    a1_conn  = 24'd0;
    a1_set   = 7'd0;
    if (grant_replay) begin
      a1_port = pick_replay_rx;
      a1_conn = pick_replay_rx ? rx_replay_conn : tx_replay_conn;
      a1_set  = pick_replay_rx ? rx_replay_set : tx_replay_set;
    end else if (grant_new) begin
      a1_port = pick_new_rx;
      a1_conn = pick_new_rx ? rx_new_conn : tx_new_conn;
      a1_set  = pick_new_rx ? rx_new_set : tx_new_set;
    end else if (grant_hint) begin
      a1_conn = pick_hint_parse ? parse_conn : sched_conn;
      a1_set  = pick_hint_parse ? parse_set : sched_set;
    end
  end

endmodule
