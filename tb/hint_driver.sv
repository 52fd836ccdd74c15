// ============================================================================
// hint_driver.sv    Prefetch hint source for one hint channel
// ============================================================================

`timescale 1ns/1ps

module hint_driver
  import ctx_cache_tb_pkg::*;
#(
  parameter logic [63:0] SEED = 64'h1
) (
  input  logic        clk,
  input  logic        core_reset,
  output logic        valid,
  input  logic        ready,
  output logic [23:0] conn_id
);

  logic [23:0] queue[$];

  int          accepted     = 0;
  logic [63:0] random_state = SEED;

  initial begin
    valid   = 1'b0;
    conn_id = '0;
  end

  function automatic void hint(logic [23:0] conn);
    queue.push_back(conn);
  endfunction

  function automatic bit quiet();
    return queue.size() == 0 && !valid;
  endfunction

  always @(posedge clk) begin
    if (!core_reset && valid && ready) accepted++;
    if (!valid || (ready && !core_reset)) begin
      if (queue.size() > 0) begin
        valid   <= 1'b1;
        conn_id <= queue.pop_front();
      end else begin
        valid   <= 1'b0;
        conn_id <= 24'(next_random(random_state));
      end
    end
  end

endmodule
