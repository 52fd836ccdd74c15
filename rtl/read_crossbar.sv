// ============================================================================
// read_crossbar.sv    Bank read data to engines and write-back
// ============================================================================

module read_crossbar #(
  parameter int WAYS = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // banks
  input  logic [WAYS*512-1:0] bank_read_data,
  input  logic [WAYS*4-1:0]   bank_owner_tx,
  input  logic [WAYS*4-1:0]   bank_owner_rx,
  input  logic [WAYS*4-1:0]   bank_owner_wb,
  input  logic [WAYS-1:0]     bank_wbrd_grant,

  // write-back read
  input  logic                wbrd_valid,
  input  logic                wbrd_row,
  output logic                wbrd_ready,
  output logic                wbrd_rsp_valid,
  output logic                wbrd_rsp_row,
  output logic [511:0]        wbrd_rsp_data,

  // engine read ports
  output logic [511:0]        tx_rd_data,
  output logic [511:0]        rx_rd_data
);

  // --------------------------------------------------------------------------
  // Gate at the banks, OR at the sinks
  // --------------------------------------------------------------------------

  logic [WAYS-1:0][511:0] gated_tx;
  logic [WAYS-1:0][511:0] gated_rx;
  logic [WAYS-1:0][511:0] gated_wb;

  for (genvar b = 0; b < WAYS; b++) begin : g_bank
    for (genvar m = 0; m < 4; m++) begin : g_slice
      logic [127:0] slice;

      assign slice = bank_read_data[512*b + 128*m +: 128];

      assign gated_tx[b][128*m +: 128] = slice & {128{bank_owner_tx[4*b + m]}};
      assign gated_rx[b][128*m +: 128] = slice & {128{bank_owner_rx[4*b + m]}};
      assign gated_wb[b][128*m +: 128] = slice & {128{bank_owner_wb[4*b + m]}};
    end
  end

  always_comb begin
    tx_rd_data    = '0;
    rx_rd_data    = '0;
    wbrd_rsp_data = '0;
    for (int b = 0; b < WAYS; b++) begin
      tx_rd_data    = tx_rd_data    | gated_tx[b];
      rx_rd_data    = rx_rd_data    | gated_rx[b];
      wbrd_rsp_data = wbrd_rsp_data | gated_wb[b];
    end
  end

  // --------------------------------------------------------------------------
  // Write-back read handshake and return
  // --------------------------------------------------------------------------

  logic issued;
  logic issued_row;

  // No write-back read is taken while the banks are in reset
  assign wbrd_ready = |bank_wbrd_grant && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued         <= 1'b0;
      wbrd_rsp_valid <= 1'b0;
    end else begin
      issued         <= wbrd_valid && wbrd_ready;
      wbrd_rsp_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_row   <= wbrd_row;
    wbrd_rsp_row <= issued_row;
  end

endmodule
