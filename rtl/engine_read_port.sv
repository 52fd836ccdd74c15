// ============================================================================
// engine_read_port.sv    Engine context read port and response buffer
// ============================================================================

module engine_read_port #(
  parameter int WAYS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // engine request and response
  input  logic            rd_req_valid,
  output logic            rd_req_ready,
  input  logic [8:0]      rd_req_handle,
  output logic            rd_rsp_valid,
  input  logic            rd_rsp_ready,
  output logic            rd_rsp_row,
  output logic [511:0]    rd_rsp_data,

  // release ordering events
  output logic            rd_accept,
  output logic            rd_done,

  // order against the same engine's write port
  output logic            read_head_valid,
  output logic [8:0]      read_head_handle,
  output logic            read_head_done,
  output logic            read_next_valid,
  output logic [8:0]      read_next_handle,
  input  logic            write_next_valid,
  input  logic [8:0]      write_next_handle,
  input  logic            write_next_after_read,
  input  logic            write_head_held,
  input  logic [8:0]      write_head_handle,

  // same-edge order against the other engine's updates and reads
  input  logic            other_write_accept,
  input  logic [8:0]      other_write_handle,
  input  logic            other_write_to_next,
  input  logic            other_write_leave,
  input  logic            other_read_accept,
  input  logic [8:0]      other_read_handle,
  input  logic            other_read_to_next,
  input  logic            other_read_leave,
  output logic            order_to_next,
  output logic            order_leave,

  // bank request and read data
  output logic            bank_request,
  output logic [8:0]      bank_handle,
  output logic            bank_row,
  input  logic [WAYS-1:0] bank_grant,
  input  logic [511:0]    crossbar_data
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------

  logic       head_valid;
  logic [8:0] head_handle;
  logic       head_row;
  logic       next_valid;
  logic [8:0] next_handle;
  logic       ready;

  logic       accept;
  logic       grant;
  logic       head_leave;

  assign accept     = rd_req_valid && ready;
  assign grant      = |bank_grant;
  assign head_leave = grant && head_row;

  // The grant arrives late from the bank arbiters, so the next state is
  // worked out for both outcomes and the grant only drives the last mux.
  logic [1:0]       head_valid_case;
  logic [1:0][8:0]  head_handle_case;
  logic [1:0]       head_row_case;
  logic [1:0]       next_valid_case;
  logic [1:0][8:0]  next_handle_case;

  always_comb begin
    for (int granted = 0; granted < 2; granted++) begin
      head_valid_case[granted]  = head_valid;
      head_handle_case[granted] = head_handle;
      head_row_case[granted]    = head_row;
      next_valid_case[granted]  = next_valid;
      next_handle_case[granted] = next_handle;

      if (granted == 1) begin
        head_row_case[granted] = 1'b1;
      end

      if (granted == 1 && head_row) begin
        head_valid_case[granted]  = next_valid;
        head_handle_case[granted] = next_handle;
        head_row_case[granted]    = 1'b0;
        next_valid_case[granted]  = 1'b0;
      end

      if (accept) begin
        if (!head_valid_case[granted]) begin
          head_valid_case[granted]  = 1'b1;
          head_handle_case[granted] = rd_req_handle;
          head_row_case[granted]    = 1'b0;
        end else begin
          next_valid_case[granted]  = 1'b1;
          next_handle_case[granted] = rd_req_handle;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_row   <= 1'b0;
      next_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      head_valid <= head_valid_case[grant];
      head_row   <= head_row_case[grant];
      next_valid <= next_valid_case[grant];
      ready      <= !next_valid_case[grant];
    end
  end

  always_ff @(posedge clk) begin
    head_handle <= head_handle_case[grant];
    next_handle <= next_handle_case[grant];
  end

  assign rd_req_ready = ready;
  assign rd_accept    = accept;

  // --------------------------------------------------------------------------
  // Order against the other engine
  // --------------------------------------------------------------------------

  // A read waits for an update of its slot, and an RX read for a TX read of
  // it, that the other engine's ports take at the same edge, also when that
  // request still sits behind one of another bank there.
  logic       new_to_next;
  logic [1:0] new_to_next_case;
  logic       write_meet;
  logic       read_meet;
  logic       write_hold;
  logic       read_hold;

  always_comb begin
    for (int granted = 0; granted < 2; granted++) begin
      if (granted == 1 && head_row) begin
        new_to_next_case[granted] = accept && next_valid;
      end else begin
        new_to_next_case[granted] = accept && head_valid;
      end
    end
  end

  assign new_to_next = new_to_next_case[grant];
  assign write_meet  = accept && other_write_accept && other_write_handle == rd_req_handle;
  assign read_meet   = accept && other_read_accept && other_read_handle == rd_req_handle;

  engine_order u_write_order (
    .clk           (clk),
    .rst_n         (rst_n),
    .meet          (write_meet),
    .other_to_next (other_write_to_next),
    .other_leave   (other_write_leave),
    .new_to_next   (new_to_next),
    .head_leave    (head_leave),
    .head_hold     (write_hold)
  );

  engine_order u_read_order (
    .clk           (clk),
    .rst_n         (rst_n),
    .meet          (read_meet),
    .other_to_next (other_read_to_next),
    .other_leave   (other_read_leave),
    .new_to_next   (new_to_next),
    .head_leave    (head_leave),
    .head_hold     (read_hold)
  );

  assign order_to_next = new_to_next;
  assign order_leave   = head_leave;

  // --------------------------------------------------------------------------
  // Bank request
  // --------------------------------------------------------------------------

  // A write of the same slot still in the write port's second entry was
  // accepted no later than this read, unless it is flagged as younger. The
  // write port's head entry is offered at the same time as this read and
  // wins the bank, except while the order against the other engine holds
  // it. A held head update of the slot then holds the read as well, whatever
  // its age, because a read may return an update of its engine that was
  // accepted after it.
  logic       blocked;
  logic       credit;
  logic [2:0] credit_used;

  assign blocked = (write_next_valid && write_next_handle == head_handle && !write_next_after_read)
                || (write_head_held && write_head_handle == head_handle);
  assign credit  = credit_used < 3'(DEPTH);

  assign bank_request = head_valid && credit && !blocked && !write_hold && !read_hold;
  assign bank_handle  = head_handle;
  assign bank_row     = head_row;

  assign read_head_valid  = head_valid;
  assign read_head_handle = head_handle;
  assign read_head_done   = head_leave;
  assign read_next_valid  = next_valid;
  assign read_next_handle = next_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_done <= 1'b0;
    end else begin
      rd_done <= head_leave;
    end
  end

  // --------------------------------------------------------------------------
  // Row return and credits
  // --------------------------------------------------------------------------

  // A granted row reaches the port two edges after its grant. Every granted
  // row holds a credit until the engine takes it, so the output register and
  // the buffer behind it never overflow.
  logic       arrive_macro;
  logic       arrive_crossbar;
  logic       take;
  logic [2:0] credit_taken;

  assign take         = rd_rsp_valid && rd_rsp_ready;
  assign credit_taken = credit_used - 3'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_macro    <= 1'b0;
      arrive_crossbar <= 1'b0;
      credit_used     <= 3'd0;
    end else begin
      arrive_macro    <= grant;
      arrive_crossbar <= arrive_macro;
      credit_used     <= grant ? credit_taken + 3'd1 : credit_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Response buffer
  // --------------------------------------------------------------------------

  // Rows queue here only while the output register is held. The pointers
  // are one-hot so that the read select is a single AND-OR level.
  localparam int BUFFER_DEPTH = DEPTH - 1;

  logic                           buffer_empty;
  logic [1:0]                     buffer_count;
  logic [BUFFER_DEPTH-1:0]        write_select;
  logic [BUFFER_DEPTH-1:0]        read_select;
  logic [BUFFER_DEPTH-1:0][511:0] buffer_data;
  logic [511:0]                   buffer_head;

  logic output_free;
  logic output_load;
  logic buffer_write;
  logic buffer_read;

  assign buffer_empty = buffer_count == 2'd0;
  assign output_free  = !rd_rsp_valid || rd_rsp_ready;
  assign output_load  = output_free && (!buffer_empty || arrive_crossbar);
  assign buffer_read  = output_free && !buffer_empty;
  assign buffer_write = arrive_crossbar && !(output_free && buffer_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      write_select <= BUFFER_DEPTH'(1);
      read_select  <= BUFFER_DEPTH'(1);
    end else begin
      buffer_count <= buffer_count + 2'(buffer_write) - 2'(buffer_read);
      if (buffer_write) begin
        write_select <= {write_select[BUFFER_DEPTH-2:0], write_select[BUFFER_DEPTH-1]};
      end
      if (buffer_read) begin
        read_select <= {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]};
      end
    end
  end

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_write && write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [511:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= crossbar_data;
    end

    assign buffer_data[e] = stored;
  end

  always_comb begin
    buffer_head = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      buffer_head = buffer_head | (buffer_data[e] & {512{read_select[e]}});
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // The head row is held in flops so that the engine port sees no logic. A
  // row from the crossbar goes straight in when nothing is queued ahead of it.
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_rsp_data <= buffer_empty ? crossbar_data : buffer_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_rsp_valid <= 1'b0;
      rd_rsp_row   <= 1'b0;
    end else begin
      rd_rsp_valid <= output_load || (rd_rsp_valid && !rd_rsp_ready);
      if (take) begin
        rd_rsp_row <= !rd_rsp_row;
      end
    end
  end

endmodule
