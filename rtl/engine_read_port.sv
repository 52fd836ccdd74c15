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

  logic       head_valid_d;
  logic [8:0] head_handle_d;
  logic       head_row_d;
  logic       next_valid_d;
  logic [8:0] next_handle_d;

  always_comb begin
    head_valid_d  = head_valid;
    head_handle_d = head_handle;
    head_row_d    = head_row;
    next_valid_d  = next_valid;
    next_handle_d = next_handle;

    if (grant) begin
      head_row_d = 1'b1;
    end

    if (head_leave) begin
      head_valid_d  = next_valid;
      head_handle_d = next_handle;
      head_row_d    = 1'b0;
      next_valid_d  = 1'b0;
    end

    if (accept) begin
      if (!head_valid_d) begin
        head_valid_d  = 1'b1;
        head_handle_d = rd_req_handle;
        head_row_d    = 1'b0;
      end else begin
        next_valid_d  = 1'b1;
        next_handle_d = rd_req_handle;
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
      head_valid <= head_valid_d;
      head_row   <= head_row_d;
      next_valid <= next_valid_d;
      ready      <= !next_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    head_handle <= head_handle_d;
    next_handle <= next_handle_d;
  end

  assign rd_req_ready = ready;
  assign rd_accept    = accept;

  // --------------------------------------------------------------------------
  // Bank request
  // --------------------------------------------------------------------------

  // A write of the same slot still in the write port's second entry was
  // accepted no later than this read, unless it is flagged as younger.
  logic blocked;
  logic credit;
  logic [2:0] credit_used;

  assign blocked = write_next_valid && write_next_handle == head_handle && !write_next_after_read;
  assign credit  = credit_used < 3'(DEPTH);

  assign bank_request = head_valid && credit && !blocked;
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
  // Response buffer
  // --------------------------------------------------------------------------

  // A granted row reaches the buffer two edges after its grant. Every granted
  // row holds a credit until the engine takes it, so the buffer never overflows.
  logic arrive_macro;
  logic arrive_crossbar;
  logic take;

  assign take = rd_rsp_valid && rd_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_macro    <= 1'b0;
      arrive_crossbar <= 1'b0;
    end else begin
      arrive_macro    <= grant;
      arrive_crossbar <= arrive_macro;
    end
  end

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] occupancy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      occupancy     <= 3'd0;
      credit_used   <= 3'd0;
      rd_rsp_row    <= 1'b0;
    end else begin
      if (arrive_crossbar) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
        rd_rsp_row   <= !rd_rsp_row;
      end
      occupancy   <= occupancy + 3'(arrive_crossbar) - 3'(take);
      credit_used <= credit_used + 3'(grant) - 3'(take);
    end
  end

  assign rd_rsp_valid = occupancy != 3'd0;

  logic [DEPTH-1:0][511:0] entry_data;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive_crossbar && write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [511:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= crossbar_data;
    end

    assign entry_data[e] = stored;
  end

  assign rd_rsp_data = entry_data[read_pointer];

endmodule
