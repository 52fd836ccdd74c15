// ============================================================================
// tag_lookup.sv    Tag macros, A2 compare and set select
// ============================================================================

module tag_lookup #(
  parameter int WAYS = 4
) (
  input  logic          clk,
  input  logic          rst_n,

  // A1 request
  input  logic          a1_valid,
  input  logic          a1_hint,
  input  logic          a1_port,
  input  logic [23:0]   a1_conn,
  input  logic [6:0]    a1_set,

  // claim in A4 for tag write and forwarding
  input  logic          claim_valid,
  input  logic [6:0]    claim_set,
  input  logic [1:0]    claim_way,
  input  logic [23:0]   claim_conn,
  input  logic [23:0]   claim_partner,
  input  logic          claim_dirty,

  // write-back table
  input  logic [7:0]    wb_pending,
  input  logic [7:0]    wb_failed,
  input  logic [191:0]  wb_conn,

  // A2 set, selected one-hot for the slot read
  output logic [6:0]    a2_set,
  output logic [127:0]  a2_set_select,

  // A3 request
  output logic          a3_valid,
  output logic          a3_hint,
  output logic          a3_port,
  output logic [23:0]   a3_conn,
  output logic [6:0]    a3_set,
  output logic [3:0]    a3_match,
  output logic [95:0]   a3_tags,
  output logic          a3_prev_set_equal,
  output logic          a3_prev_conn_equal,
  output logic          a3_wb_pending,
  output logic          a3_wb_failed
);

  // --------------------------------------------------------------------------
  // Tag macros
  // --------------------------------------------------------------------------

  // Ways 0 and 1 share macro 0, ways 2 and 3 macro 1. The macro has no write
  // mask, so a claim writes the partner way's tag back with its own.
  logic [1:0]       macro_enable;
  logic [1:0]       macro_write;
  logic [6:0]       macro_address;
  logic [63:0]      macro_write_data;
  logic [1:0][63:0] macro_read_data;

  always_comb begin
    macro_address = claim_valid ? claim_set : a1_set;
    macro_write   = {claim_valid && claim_way[1], claim_valid && !claim_way[1]};
    macro_enable  = claim_valid ? macro_write : {2{a1_valid}};
    if (claim_way[0]) begin
      macro_write_data = {8'd0, claim_conn, 8'd0, claim_partner};
    end else begin
      macro_write_data = {8'd0, claim_partner, 8'd0, claim_conn};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_128x64 tag_ram (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address),
      .write_data (macro_write_data),
      .read_data  (macro_read_data[m])
    );
  end

  // --------------------------------------------------------------------------
  // A2 register
  // --------------------------------------------------------------------------

  logic        a2_valid;
  logic        a2_hint;
  logic        a2_port;
  logic [23:0] a2_conn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid      <= 1'b0;
      a2_set_select <= '0;
    end else begin
      a2_valid <= a1_valid;
      for (int s = 0; s < 128; s++) begin
        a2_set_select[s] <= a1_valid && a1_set == 7'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    a2_hint <= a1_hint;
    a2_port <= a1_port;
    a2_conn <= a1_conn;
    a2_set  <= a1_set;
  end

  // --------------------------------------------------------------------------
  // A2 compare
  // --------------------------------------------------------------------------

  logic [3:0][23:0] read_tag;
  logic [3:0]       read_match;
  logic [3:0][23:0] tag;
  logic [3:0]       match;
  logic             claim_same_set;
  logic             claim_same_conn;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_tag[w]   = macro_read_data[w / 2][32 * (w % 2) +: 24];
      read_match[w] = w < WAYS && read_tag[w] == a2_conn;
    end
  end

  // The claim in A4 was decided after this request read its tags
  assign claim_same_set  = claim_valid && claim_set == a2_set;
  assign claim_same_conn = claim_conn == a2_conn;

  always_comb begin
    tag   = read_tag;
    match = read_match;
    if (claim_same_set) begin
      tag[claim_way]   = claim_conn;
      match[claim_way] = claim_same_conn;
    end
  end

  // Write-back table, with the dirty claim in A4 that is not yet entered
  logic [7:0] wb_hit;
  logic       wb_pending_hit;
  logic       wb_failed_hit;
  logic       claim_evicts_conn;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      wb_hit[i] = wb_conn[24 * i +: 24] == a2_conn;
    end
  end

  assign claim_evicts_conn = claim_same_set && claim_dirty && read_match[claim_way];
  assign wb_pending_hit    = |(wb_hit & wb_pending) || claim_evicts_conn;
  assign wb_failed_hit     = |(wb_hit & wb_failed);

  // --------------------------------------------------------------------------
  // A3 register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a3_valid <= 1'b0;
    end else begin
      a3_valid <= a2_valid;
    end
  end

  always_ff @(posedge clk) begin
    a3_hint            <= a2_hint;
    a3_port            <= a2_port;
    a3_conn            <= a2_conn;
    a3_set             <= a2_set;
    a3_match           <= match;
    a3_tags            <= tag;
    a3_prev_set_equal  <= a3_valid && a3_set == a2_set;
    a3_prev_conn_equal <= a3_conn == a2_conn;
    a3_wb_pending      <= wb_pending_hit;
    a3_wb_failed       <= wb_failed_hit;
  end

endmodule
