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

  // bank request
  output logic            bank_request,
  output logic [8:0]      bank_handle,
  output logic            bank_row,
  output logic [511:0]    bank_data,
  input  logic [WAYS-1:0] bank_grant
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // The head entry is offered to the bank and the next entry absorbs an update
  // that arrives while the head waits. Each entry remembers which reads of the
  // same slot were already held by the read port when it was accepted, and it
  // is not offered before those reads have left.
  logic         head_valid;
  logic [8:0]   head_handle;
  logic         head_row;
  logic [511:0] head_data;
  logic         head_after_head;
  logic         head_after_next;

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
  // Order against reads
  // --------------------------------------------------------------------------

  // Flags move up one place when the read head leaves
  logic new_after_head;
  logic new_after_next;
  logic head_after_head_shift;
  logic head_after_next_shift;
  logic next_after_head_shift;
  logic next_after_next_shift;

  always_comb begin
    if (read_head_done) begin
      new_after_head        = read_next_valid && read_next_handle == wr_handle;
      new_after_next        = 1'b0;
      head_after_head_shift = head_after_next;
      head_after_next_shift = 1'b0;
      next_after_head_shift = next_after_next;
      next_after_next_shift = 1'b0;
    end else begin
      new_after_head        = read_head_valid && read_head_handle == wr_handle;
      new_after_next        = read_next_valid && read_next_handle == wr_handle;
      head_after_head_shift = head_after_head;
      head_after_next_shift = head_after_next;
      next_after_head_shift = next_after_head;
      next_after_next_shift = next_after_next;
    end
  end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  logic head_load;
  logic head_from_next;
  logic next_load;
  logic head_valid_d;
  logic next_valid_d;

  always_comb begin
    head_load      = 1'b0;
    head_from_next = 1'b0;
    next_load      = 1'b0;
    head_valid_d   = head_valid;
    next_valid_d   = next_valid;

    if (grant) begin
      head_valid_d   = next_valid;
      head_from_next = next_valid;
      head_load      = next_valid;
      next_valid_d   = 1'b0;
    end

    if (accept) begin
      if (!head_valid_d) begin
        head_valid_d = 1'b1;
        head_load    = 1'b1;
      end else begin
        next_valid_d = 1'b1;
        next_load    = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      head_after_head <= 1'b0;
      head_after_next <= 1'b0;
      next_valid      <= 1'b0;
      next_after_head <= 1'b0;
      next_after_next <= 1'b0;
      ready           <= 1'b0;
    end else begin
      head_valid <= head_valid_d;
      next_valid <= next_valid_d;
      ready      <= !next_valid_d;

      if (head_from_next) begin
        head_after_head <= next_after_head_shift;
        head_after_next <= next_after_next_shift;
      end else if (head_load) begin
        head_after_head <= new_after_head;
        head_after_next <= new_after_next;
      end else begin
        head_after_head <= head_after_head_shift;
        head_after_next <= head_after_next_shift;
      end

      if (next_load) begin
        next_after_head <= new_after_head;
        next_after_next <= new_after_next;
      end else begin
        next_after_head <= next_after_head_shift;
        next_after_next <= next_after_next_shift;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_next) begin
      head_handle <= next_handle;
      head_row    <= next_row;
    end else if (head_load) begin
      head_handle <= wr_handle;
      head_row    <= wr_row;
    end
    if (next_load) begin
      next_handle <= wr_handle;
      next_row    <= wr_row;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  logic head_clk;
  logic next_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_from_next ? next_data : wr_data;
  end

  always_ff @(posedge next_clk) begin
    next_data <= wr_data;
  end

  // --------------------------------------------------------------------------
  // Bank request and events
  // --------------------------------------------------------------------------

  assign bank_request = head_valid && !head_after_head && !head_after_next;
  assign bank_handle  = head_handle;
  assign bank_row     = head_row;
  assign bank_data    = head_data;

  assign wr_ready  = ready;
  assign wr_accept = accept;

  assign write_next_valid      = next_valid;
  assign write_next_handle     = next_handle;
  assign write_next_after_read = next_after_head;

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
