// ============================================================================
// control_regs.sv    AXI4-Lite registers, statistics and error flags
// ============================================================================

module control_regs (
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         host_rst_n,

  // AXI4-Lite slave (ctl_clk)
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // configuration (ctl_clk registers)
  output logic         cfg_hint_enable,
  output logic [63:7]  cfg_ctx_base,

  // status (core_clk levels)
  input  logic [5:0]   sts_tracker_busy,
  input  logic [3:0]   sts_wb_busy,
  input  logic         sts_core_in_reset,

  // events (core_clk pulses)
  input  logic         ev_acq_hit,
  input  logic         ev_acq_miss,
  input  logic         ev_hint_claim,
  input  logic         ev_hint_drop,
  input  logic         ev_writeback,
  input  logic         ev_fill_error,
  input  logic         ev_wb_error,
  input  logic         ev_release_error,

  // failed write-back entries (core_clk)
  input  logic [7:0]   wb_failed,
  input  logic [191:0] wb_failed_conn,
  output logic         wb_clear_valid,
  output logic [7:0]   wb_clear_mask
);

  localparam logic [31:0] BLOCK_ID = 32'h4358_4301;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Word addresses (byte offset / 4)
  localparam logic [9:0] WORD_ID              = 10'h000;
  localparam logic [9:0] WORD_CONFIG          = 10'h001;
  localparam logic [9:0] WORD_STATUS          = 10'h002;
  localparam logic [9:0] WORD_STAT_CLEAR      = 10'h003;
  localparam logic [9:0] WORD_CTX_BASE_LO     = 10'h004;
  localparam logic [9:0] WORD_CTX_BASE_HI     = 10'h005;
  localparam logic [9:0] WORD_ERROR           = 10'h008;
  localparam logic [9:0] WORD_WB_FAILED       = 10'h009;
  localparam logic [9:0] WORD_WB_CLEAR        = 10'h00A;
  localparam logic [9:0] WORD_WB_FAILED_CONN  = 10'h010;
  localparam logic [9:0] WORD_STAT_ACQ_HIT    = 10'h040;
  localparam logic [9:0] WORD_STAT_FILL_ERROR = 10'h045;

  // ==========================================================================
  // Control clock domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Write address and data
  // --------------------------------------------------------------------------

  logic        aw_ready;
  logic        aw_held;
  logic [9:0]  write_word;
  logic        w_ready;
  logic        w_held;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  logic        b_valid;
  logic [1:0]  b_resp;

  logic        command_req;
  logic        command_ack;
  logic        command_stat;
  logic [2:0]  command_error;
  logic        command_wb;
  logic [7:0]  command_wb_mask;

  logic        hint_enable;
  logic [63:7] ctx_base;

  logic        write_start;
  logic        write_command;
  logic        write_mapped;
  logic [31:0] write_mask;
  logic [31:0] write_bits;

  assign write_start = aw_held && w_held && !b_valid && !command_req && !command_ack;
  assign write_mask  = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_bits  = write_value & write_mask;

  always_comb begin
    write_mapped  = 1'b1;
    write_command = 1'b0;
    case (write_word)
      WORD_ID,
      WORD_CONFIG,
      WORD_STATUS,
      WORD_CTX_BASE_LO,
      WORD_CTX_BASE_HI,
      WORD_WB_FAILED: begin
      end
      WORD_STAT_CLEAR,
      WORD_ERROR,
      WORD_WB_CLEAR: begin
        write_command = 1'b1;
      end
      default: begin
        write_mapped = (write_word >= WORD_WB_FAILED_CONN  && write_word < WORD_WB_FAILED_CONN + 10'd8)
                    || (write_word >= WORD_STAT_ACQ_HIT    && write_word <= WORD_STAT_FILL_ERROR);
      end
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      aw_ready <= 1'b0;
      aw_held  <= 1'b0;
      w_ready  <= 1'b0;
      w_held   <= 1'b0;
      b_valid  <= 1'b0;
      b_resp   <= OKAY;
    end else begin
      if (s_axil_awvalid && aw_ready) begin
        aw_ready <= 1'b0;
        aw_held  <= 1'b1;
      end else if (!aw_held) begin
        aw_ready <= 1'b1;
      end

      if (s_axil_wvalid && w_ready) begin
        w_ready <= 1'b0;
        w_held  <= 1'b1;
      end else if (!w_held) begin
        w_ready <= 1'b1;
      end

      if (write_start && !write_command) begin
        b_valid <= 1'b1;
        b_resp  <= write_mapped ? OKAY : SLVERR;
      end else if (command_req && command_ack) begin
        b_valid <= 1'b1;
        b_resp  <= OKAY;
      end else if (b_valid && s_axil_bready) begin
        b_valid <= 1'b0;
        aw_held <= 1'b0;
        w_held  <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (s_axil_awvalid && aw_ready) begin
      write_word <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && w_ready) begin
      write_value  <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign s_axil_awready = aw_ready;
  assign s_axil_wready  = w_ready;
  assign s_axil_bvalid  = b_valid;
  assign s_axil_bresp   = b_resp;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      hint_enable <= 1'b1;
    end else if (write_start && write_word == WORD_CONFIG && write_strobe[0]) begin
      hint_enable <= write_value[0];
    end
  end

  // The host interface forms every fetch and write-back address from the
  // base, also for work claimed before a control reset, so the base clears
  // with the host interface and not with ctl_rst_n. The core-domain reset
  // lasts at least 8 core_clk cycles, which spans 4 ctl_clk edges.
  always_ff @(posedge ctl_clk) begin
    if (!host_rst_n) begin
      ctx_base <= '0;
    end else if (write_start && ctl_rst_n) begin
      if (write_word == WORD_CTX_BASE_LO) begin
        ctx_base[31:7] <= (ctx_base[31:7] & ~write_mask[31:7]) | write_bits[31:7];
      end
      if (write_word == WORD_CTX_BASE_HI) begin
        ctx_base[63:32] <= (ctx_base[63:32] & ~write_mask) | write_bits;
      end
    end
  end

  assign cfg_hint_enable = hint_enable;
  assign cfg_ctx_base    = ctx_base;

  // --------------------------------------------------------------------------
  // Commands to the core clock domain
  // --------------------------------------------------------------------------

  // The request is a level held until the core side acknowledges it. The
  // payload changes only while the request is low, so the core never sees
  // half of a command.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      command_req     <= 1'b0;
      command_stat    <= 1'b0;
      command_error   <= 3'd0;
      command_wb      <= 1'b0;
      command_wb_mask <= 8'd0;
    end else if (write_start && write_command) begin
      command_req     <= 1'b1;
      command_stat    <= write_word == WORD_STAT_CLEAR && write_bits[0];
      command_error   <= write_word == WORD_ERROR ? write_bits[2:0] : 3'd0;
      command_wb      <= write_word == WORD_WB_CLEAR;
      command_wb_mask <= write_bits[7:0];
    end else if (command_req && command_ack) begin
      command_req <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        ar_ready;
  logic        read_pending;
  logic [9:0]  read_word;
  logic        r_valid;
  logic [31:0] r_data;
  logic [1:0]  r_resp;

  logic [2:0]        error_flags;
  logic [5:0][31:0]  statistic;
  logic [31:0]       read_value;
  logic              read_mapped;

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_word)
      WORD_ID:          read_value = BLOCK_ID;
      WORD_CONFIG:      read_value = {31'd0, hint_enable};
      WORD_STATUS:      read_value = {15'd0, sts_core_in_reset, 4'd0, sts_wb_busy, 2'd0, sts_tracker_busy};
      WORD_STAT_CLEAR:  read_value = '0;
      WORD_CTX_BASE_LO: read_value = {ctx_base[31:7], 7'd0};
      WORD_CTX_BASE_HI: read_value = ctx_base[63:32];
      WORD_ERROR:       read_value = {29'd0, error_flags};
      WORD_WB_FAILED:   read_value = {24'd0, wb_failed};
      WORD_WB_CLEAR:    read_value = '0;
      default: begin
        if (read_word >= WORD_WB_FAILED_CONN && read_word < WORD_WB_FAILED_CONN + 10'd8) begin
          read_value = wb_failed[read_word[2:0]] ? {8'd0, wb_failed_conn[24*read_word[2:0] +: 24]} : '0;
        end else if (read_word >= WORD_STAT_ACQ_HIT && read_word <= WORD_STAT_FILL_ERROR) begin
          read_value = statistic[read_word[2:0]];
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ar_ready     <= 1'b0;
      read_pending <= 1'b0;
      r_valid      <= 1'b0;
      r_resp       <= OKAY;
    end else begin
      if (s_axil_arvalid && ar_ready) begin
        ar_ready     <= 1'b0;
        read_pending <= 1'b1;
      end else if (read_pending) begin
        read_pending <= 1'b0;
        r_valid      <= 1'b1;
        r_resp       <= read_mapped ? OKAY : SLVERR;
      end else if (r_valid && s_axil_rready) begin
        r_valid <= 1'b0;
      end else if (!r_valid) begin
        ar_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (s_axil_arvalid && ar_ready) begin
      read_word <= s_axil_araddr[11:2];
    end
    if (read_pending) begin
      r_data <= read_value;
    end
  end

  assign s_axil_arready = ar_ready;
  assign s_axil_rvalid  = r_valid;
  assign s_axil_rdata   = r_data;
  assign s_axil_rresp   = r_resp;

  // Protection type and the byte lanes of the address are not used
  logic unused;
  assign unused = ^{s_axil_awprot, s_axil_arprot, s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Command acknowledge
  // --------------------------------------------------------------------------

  // These flops have no reset on purpose. They only follow command_req, which
  // ctl_rst_n clears, and a core reset must not make an acknowledged request
  // look new again, or the command would be taken a second time.
  logic command_seen;
  logic command_take;

  always_ff @(posedge core_clk) begin
    command_seen   <= command_req;
    wb_clear_valid <= command_req && !command_seen && command_wb;
    wb_clear_mask  <= command_wb_mask;
  end

  assign command_take = command_req && !command_seen;
  assign command_ack  = command_seen;

  // --------------------------------------------------------------------------
  // Error flags
  // --------------------------------------------------------------------------

  // A new event wins over a clear in the same cycle
  logic [2:0] error_event;
  logic [2:0] error_clear;

  assign error_event = {ev_release_error, ev_wb_error, ev_fill_error};
  assign error_clear = command_take ? command_error : 3'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_flags <= 3'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_event;
    end
  end

  // --------------------------------------------------------------------------
  // Statistics counters
  // --------------------------------------------------------------------------

  // An event in the clearing cycle is counted after the clear
  logic [5:0] statistic_event;
  logic       statistic_clear;

  assign statistic_event = {ev_fill_error, ev_writeback, ev_hint_drop, ev_hint_claim, ev_acq_miss, ev_acq_hit};
  assign statistic_clear = command_take && command_stat;

  for (genvar s = 0; s < 6; s++) begin : g_statistic
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        statistic[s] <= 32'd0;
      end else if (statistic_clear) begin
        statistic[s] <= {31'd0, statistic_event[s]};
      end else begin
        statistic[s] <= statistic[s] + {31'd0, statistic_event[s]};
      end
    end
  end

endmodule
