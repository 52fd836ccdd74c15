// ============================================================================
// engine_write_port.sv    Engine whole-row update port
// ============================================================================

module engine_write_port #(
  parameter int WAYS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // engine row update
  input  logic            wr_valid,
  output logic            wr_ready,
  input  logic [8:0]      wr_handle,
  input  logic            wr_row,
  input  logic [511:0]    wr_data,

  // release ordering events
  output logic            wr_accept,
  output logic            dirty_valid,
  output logic [8:0]      dirty_handle,

  // order against the same engine's read port
  input  logic            read_head_valid,
  input  logic [8:0]      read_head_handle,
  input  logic            read_head_done,
  input  logic            read_next_valid,
  input  logic [8:0]      read_next_handle,
  output logic            write_next_valid,
  output logic [8:0]      write_next_handle,
  output logic            write_next_after_read,
  output logic            write_head_held,
  output logic [8:0]      write_head_handle,

  // same-edge order against the other engine's updates
  input  logic            other_accept,
  input  logic [8:0]      other_handle,
  input  logic            other_row,
  input  logic            other_to_next,
  input  logic            other_leave,
  output logic            order_to_next,
  output logic            order_leave,

  // bank request
  output logic            bank_request,
  output logic [8:0]      bank_handle,
  output logic            bank_row,
  output logic [511:0]    bank_data,
  input  logic [WAYS-1:0] bank_grant,

  // bank of the head entry after the next edge
  output logic [WAYS-1:0] bank_select_next
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // The head entry is offered to the bank and the next entry absorbs an update
  // that arrives while the head waits. An update is not held for an earlier
  // read of its slot, because that read can lose every bank arbitration to the
  // other engine and would pull the update down to its own priority. The next
  // entry records which reads of its slot were already held when it was
  // accepted, so that a read waits only for older updates.
  logic         head_valid;
  logic [8:0]   head_handle;
  logic         head_row;
  logic [511:0] head_data;

  logic         next_valid;
  logic [8:0]   next_handle;
  logic         next_row;
  logic [511:0] next_data;
  logic         next_after_head;
  logic         next_after_next;

  logic         ready;
  logic         accept;
  logic         grant;

  assign accept = wr_valid && ready;
  assign grant  = |bank_grant;

  // --------------------------------------------------------------------------
  // Next state for each grant outcome
  // --------------------------------------------------------------------------

  // Both the own grant and the read head's departure come late from the bank
  // arbiters. Every outcome is worked out from early signals, and the two
  // late signals only select among them at the end.
  logic [1:0]      head_valid_case;
  logic [1:0]      next_valid_case;
  logic [1:0]      head_load_case;
  logic [1:0]      next_load_case;
  logic [1:0][1:0] next_after_head_case;
  logic [1:0][1:0] next_after_next_case;

  logic new_after_head;
  logic new_after_next;
  logic next_after_head_shift;
  logic next_after_next_shift;
  logic head_load;
  logic next_load;

  always_comb begin
    for (int granted = 0; granted < 2; granted++) begin

      // Entry moves
      head_load                = 1'b0;
      next_load                = 1'b0;
      head_valid_case[granted] = head_valid;
      next_valid_case[granted] = next_valid;

      if (granted == 1) begin
        head_valid_case[granted] = next_valid;
        head_load                = next_valid;
        next_valid_case[granted] = 1'b0;
      end

      if (accept) begin
        if (!head_valid_case[granted]) begin
          head_valid_case[granted] = 1'b1;
          head_load                = 1'b1;
        end else begin
          next_valid_case[granted] = 1'b1;
          next_load                = 1'b1;
        end
      end

      head_load_case[granted] = head_load;
      next_load_case[granted] = next_load;

      // Read order flags of the next entry
      for (int read_done = 0; read_done < 2; read_done++) begin
        if (read_done == 1) begin
          new_after_head        = read_next_valid && read_next_handle == wr_handle;
          new_after_next        = 1'b0;
          next_after_head_shift = next_after_next;
          next_after_next_shift = 1'b0;
        end else begin
          new_after_head        = read_head_valid && read_head_handle == wr_handle;
          new_after_next        = read_next_valid && read_next_handle == wr_handle;
          next_after_head_shift = next_after_head;
          next_after_next_shift = next_after_next;
        end

        if (next_load) begin
          next_after_head_case[granted][read_done] = new_after_head;
          next_after_next_case[granted][read_done] = new_after_next;
        end else begin
          next_after_head_case[granted][read_done] = next_after_head_shift;
          next_after_next_case[granted][read_done] = next_after_next_shift;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      next_valid      <= 1'b0;
      next_after_head <= 1'b0;
      next_after_next <= 1'b0;
      ready           <= 1'b0;
    end else begin
      head_valid      <= head_valid_case[grant];
      next_valid      <= next_valid_case[grant];
      ready           <= !next_valid_case[grant];
      next_after_head <= next_after_head_case[grant][read_head_done];
      next_after_next <= next_after_next_case[grant][read_head_done];
    end
  end

  // The next entry is only ever filled behind a valid head, so a head load
  // takes the next entry whenever it is valid. The source select then needs
  // no grant, and only the load enable waits for it.
  logic entry_head_load;
  logic entry_next_load;

  assign entry_head_load = head_load_case[grant];
  assign entry_next_load = next_load_case[grant];

  always_ff @(posedge clk) begin
    if (entry_head_load) begin
      head_handle <= next_valid ? next_handle : wr_handle;
      head_row    <= next_valid ? next_row : wr_row;
    end
    if (entry_next_load) begin
      next_handle <= wr_handle;
      next_row    <= wr_row;
    end
  end

  // --------------------------------------------------------------------------
  // Bank select for the write crossbar
  // --------------------------------------------------------------------------

  // The crossbar registers its own selects from the head entry's bank at
  // every macro, at the same edge as the head registers, so that no select
  // net spans the banks. The bank is formed for both grant outcomes like the
  // entry state, and the late grant picks one at the end.
  logic [1:0]           load_way;
  logic [1:0][WAYS-1:0] bank_select_case;

  assign load_way = next_valid ? next_handle[8:7] : wr_handle[8:7];

  always_comb begin
    for (int granted = 0; granted < 2; granted++) begin
      for (int b = 0; b < WAYS; b++) begin
        if (head_load_case[granted]) begin
          bank_select_case[granted][b] = head_valid_case[granted] && load_way == 2'(b);
        end else begin
          bank_select_case[granted][b] = head_valid_case[granted] && head_handle[8:7] == 2'(b);
        end
      end
    end
  end

  assign bank_select_next = bank_select_case[grant] & {WAYS{rst_n}};

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  logic head_clk;
  logic next_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (entry_head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (entry_next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= next_valid ? next_data : wr_data;
  end

  always_ff @(posedge next_clk) begin
    next_data <= wr_data;
  end

  // --------------------------------------------------------------------------
  // Order against the other engine
  // --------------------------------------------------------------------------

  // An update of the same row that the other engine's port takes at the same
  // edge and must write first can still sit behind an update of another
  // bank there. Such an entry holds this one until it has been written.
  logic meet;
  logic hold;

  assign meet = accept && other_accept && other_handle == wr_handle && other_row == wr_row;

  engine_order u_order (
    .clk           (clk),
    .rst_n         (rst_n),
    .meet          (meet),
    .other_to_next (other_to_next),
    .other_leave   (other_leave),
    .new_to_next   (entry_next_load),
    .head_leave    (grant),
    .head_hold     (hold)
  );

  assign order_to_next = entry_next_load;
  assign order_leave   = grant;

  // --------------------------------------------------------------------------
  // Bank request and events
  // --------------------------------------------------------------------------

  assign bank_request = head_valid && !hold;
  assign bank_handle  = head_handle;
  assign bank_row     = head_row;
  assign bank_data    = head_data;

  assign wr_ready  = ready;
  assign wr_accept = accept;

  assign write_next_valid      = next_valid;
  assign write_next_handle     = next_handle;
  assign write_next_after_read = next_after_head;
  assign write_head_held       = head_valid && hold;
  assign write_head_handle     = head_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_valid <= 1'b0;
    end else begin
      dirty_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    dirty_handle <= head_handle;
  end

endmodule
