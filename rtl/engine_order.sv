// ============================================================================
// engine_order.sv    Same-edge order against the other engine
// ============================================================================

module engine_order (
  input  logic clk,
  input  logic rst_n,

  // request of the other engine that must reach the bank first
  input  logic meet,
  input  logic other_to_next,
  input  logic other_leave,

  // own entries
  input  logic new_to_next,
  input  logic head_leave,
  output logic head_hold
);

  // Each own entry remembers which entry of the other engine's queue it waits
  // for. That entry moves from next to head when the other head leaves, and
  // the wait ends when it leaves in turn.
  logic head_after_head;
  logic head_after_next;
  logic next_after_head;
  logic next_after_next;

  logic head_after_head_shift;
  logic head_after_next_shift;
  logic next_after_head_shift;
  logic next_after_next_shift;

  assign head_after_head_shift = other_leave ? head_after_next : head_after_head;
  assign head_after_next_shift = other_leave ? 1'b0 : head_after_next;
  assign next_after_head_shift = other_leave ? next_after_next : next_after_head;
  assign next_after_next_shift = other_leave ? 1'b0 : next_after_next;

  logic new_after_head;
  logic new_after_next;

  assign new_after_head = meet && !other_to_next;
  assign new_after_next = meet && other_to_next;

  // Entry moves
  logic head_after_head_case;
  logic head_after_next_case;
  logic next_after_head_case;
  logic next_after_next_case;

  always_comb begin
    if (head_leave) begin
      head_after_head_case = next_after_head_shift;
      head_after_next_case = next_after_next_shift;
      next_after_head_case = 1'b0;
      next_after_next_case = 1'b0;
    end else begin
      head_after_head_case = head_after_head_shift;
      head_after_next_case = head_after_next_shift;
      next_after_head_case = next_after_head_shift;
      next_after_next_case = next_after_next_shift;
    end

    if (meet) begin
      if (new_to_next) begin
        next_after_head_case = new_after_head;
        next_after_next_case = new_after_next;
      end else begin
        head_after_head_case = new_after_head;
        head_after_next_case = new_after_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_after_head <= 1'b0;
      head_after_next <= 1'b0;
      next_after_head <= 1'b0;
      next_after_next <= 1'b0;
    end else begin
      head_after_head <= head_after_head_case;
      head_after_next <= head_after_next_case;
      next_after_head <= next_after_head_case;
      next_after_next <= next_after_next_case;
    end
  end

  assign head_hold = head_after_head || head_after_next;

endmodule
