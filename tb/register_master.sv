// ============================================================================
// register_master.sv    AXI4-Lite master for the control registers
// ============================================================================

`timescale 1ns/1ps

module register_master
  import ctx_cache_tb_pkg::*;
(
  input  logic        clk,
  input  logic        ctl_rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // ==========================================================================
  // Operations
  // ==========================================================================

  // order 0 sends AW and W together, 1 sends AW first, 2 sends W first
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          order;
    logic [3:0]  strobe;
  } operation_t;

  operation_t operations[$];
  register_result_t    results[$];

  int     ready_pct   = 100;
  longint cycle       = 0;
  bit     busy        = 0;
  bit     aw_done     = 0;
  bit     w_done      = 0;
  bit     b_seen      = 0;
  int     reset_edges = 0;

  operation_t current;

  logic [63:0] random_state = 64'h5EED_0F00_D00D_0003;

  bit         b_shown_prev = 0;
  logic [1:0] bresp_prev   = '0;
  bit         r_shown_prev = 0;
  logic [31:0] rdata_prev  = '0;
  logic [1:0] rresp_prev   = '0;

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    awprot  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    arprot  = '0;
    rready  = 1'b0;
  end

  task automatic fail(string message);
    $display("BENCH FAIL register master, ctl cycle %0d: %s", cycle, message);
    $finish;
  endtask

  function automatic void push(bit write, logic [11:0] address, logic [31:0] data, int order,
                              logic [3:0] strobe = 4'hF);
    operation_t entry;
    entry.write   = write;
    entry.address = address;
    entry.data    = data;
    entry.order   = order;
    entry.strobe  = strobe;
    operations.push_back(entry);
  endfunction

  function automatic bit idle();
    return !busy && operations.size() == 0;
  endfunction

  // ==========================================================================
  // Channel process
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!ctl_rst_n) begin
      if (reset_edges >= 4 && (awready || wready || bvalid || arready || rvalid))
        fail("s_axil valid or ready output high during control reset");
      // An access that the slave had begun to take is void. One that was
      // only offered stays offered. A write also records whether its B was
      // raised, since a write whose B was raised has taken effect.
      if (busy && current.write && bvalid) b_seen = 1;
      if (busy && (aw_done || w_done)) begin
        register_result_t aborted;
        aborted.aborted  = 1;
        aborted.b_raised = b_seen;
        aborted.data     = '0;
        aborted.resp     = '0;
        aborted.cycle    = cycle;
        results.push_back(aborted);
        busy = 0;
      end
      b_shown_prev = 0;
      r_shown_prev = 0;
      reset_edges <= reset_edges + 1;
      if (!busy && operations.size() > 0) begin
        current = operations.pop_front();
        busy    = 1;
        aw_done = 0;
        w_done  = 0;
        b_seen  = 0;
      end
      if (busy) begin
        drive();
      end else begin
        awvalid <= 1'b0;
        wvalid  <= 1'b0;
        arvalid <= 1'b0;
        bready  <= 1'b0;
        rready  <= 1'b0;
      end
    end else begin
      reset_edges <= 0;
      check_holds();
      step();
    end
  end

  task automatic check_holds();
    if (b_shown_prev && (!bvalid || bresp != bresp_prev))
      fail("B valid or response changed before it was taken");
    if (r_shown_prev && (!rvalid || rdata != rdata_prev || rresp != rresp_prev))
      fail("R valid or data changed before it was taken");
    b_shown_prev = bvalid && !bready;
    bresp_prev   = bresp;
    r_shown_prev = rvalid && !rready;
    rdata_prev   = rdata;
    rresp_prev   = rresp;
  endtask

  task automatic step();
    register_result_t result;

    if ((bvalid && (!busy || !current.write)) || (rvalid && (!busy || current.write)))
      fail("response with no access waiting for it");

    if (busy && current.write) begin
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      if (bvalid) b_seen = 1;
      if (bvalid && bready) begin
        if (!aw_done || !w_done)
          fail("B response before both AW and W were taken");
        result.aborted  = 0;
        result.b_raised = 1;
        result.data     = '0;
        result.resp     = bresp;
        result.cycle    = cycle;
        results.push_back(result);
        busy = 0;
      end
    end else if (busy) begin
      if (arvalid && arready) aw_done = 1;
      if (rvalid && rready) begin
        if (!aw_done)
          fail("R response before AR was taken");
        result.aborted  = 0;
        result.b_raised = 0;
        result.data     = rdata;
        result.resp     = rresp;
        result.cycle    = cycle;
        results.push_back(result);
        busy = 0;
      end
    end

    if (!busy && operations.size() > 0) begin
      current   = operations.pop_front();
      busy      = 1;
      aw_done   = 0;
      w_done    = 0;
      b_seen    = 0;
    end

    if (!busy) begin
      awvalid <= 1'b0;
      wvalid  <= 1'b0;
      arvalid <= 1'b0;
      bready  <= 1'b0;
      rready  <= 1'b0;
      scramble();
      return;
    end
    drive();
  endtask

  // Payloads carry noise while valid is low, so that nothing may take them
  // without a transfer
  task automatic scramble();
    awaddr <= 12'(next_random(random_state));
    wdata  <= next_random(random_state);
    wstrb  <= 4'(next_random(random_state));
    araddr <= 12'(next_random(random_state));
  endtask

  task automatic drive();
    bit aw_next;
    bit w_next;
    scramble();
    if (current.write) begin
      // second channel after the first
      aw_next = !aw_done && (current.order != 2 || w_done);
      w_next  = !w_done && (current.order != 1 || aw_done);
      awvalid <= aw_next;
      wvalid  <= w_next;
      if (aw_next) awaddr <= current.address;
      if (w_next) begin
        wdata <= current.data;
        wstrb <= current.strobe;
      end
      bready  <= random_percent(random_state, ready_pct);
      arvalid <= 1'b0;
      rready  <= 1'b0;
    end else begin
      arvalid <= !aw_done;
      if (!aw_done) araddr <= current.address;
      rready  <= random_percent(random_state, ready_pct);
      awvalid <= 1'b0;
      wvalid  <= 1'b0;
      bready  <= 1'b0;
    end
  endtask


endmodule
