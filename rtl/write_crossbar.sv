// ============================================================================
// write_crossbar.sv    Row update and fill data to the banks
// ============================================================================

module write_crossbar #(
  parameter int WAYS = 4
) (
  input  logic                clk,
  input  logic [WAYS-1:0]     fill_select_next,
  input  logic [511:0]        fill_data,
  input  logic [WAYS-1:0]     tx_wr_select_next,
  input  logic [511:0]        tx_wr_data,
  input  logic [511:0]        rx_wr_data,
  output logic [WAYS*512-1:0] bank_write_data
);

  // Each macro slice registers its own one-hot selects at the same edge as
  // the fill and TX request registers, so that no select net leaves its
  // macro. The keep stops synthesis from merging the four copies of a bank.
  // RX data is taken when neither fill nor TX claims the bank.
  for (genvar b = 0; b < WAYS; b++) begin : g_bank
    for (genvar m = 0; m < 4; m++) begin : g_slice
      logic select_fill;
      logic select_tx;
      logic select_rx;

      (* keep *)
      always_ff @(posedge clk) begin
        select_fill <= fill_select_next[b];
        select_tx   <= tx_wr_select_next[b] && !fill_select_next[b];
        select_rx   <= !tx_wr_select_next[b] && !fill_select_next[b];
      end

      assign bank_write_data[512*b + 128*m +: 128] = ({128{select_fill}} & fill_data[128*m +: 128])
                                                   | ({128{select_tx}}   & tx_wr_data[128*m +: 128])
                                                   | ({128{select_rx}}   & rx_wr_data[128*m +: 128]);
    end
  end

endmodule
