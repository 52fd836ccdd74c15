// ============================================================================
// write_crossbar.sv    Row update and fill data to the banks
// ============================================================================

module write_crossbar #(
  parameter int WAYS = 4
) (
  input  logic                fill_valid,
  input  logic [8:0]          fill_handle,
  input  logic [511:0]        fill_data,
  input  logic                tx_wr_request,
  input  logic [8:0]          tx_wr_handle,
  input  logic [511:0]        tx_wr_data,
  input  logic                rx_wr_request,
  input  logic [8:0]          rx_wr_handle,
  input  logic [511:0]        rx_wr_data,
  output logic [WAYS*512-1:0] bank_write_data
);

  // Only the way field of a handle selects the bank, and RX needs no select
  logic unused;
  assign unused = ^{fill_handle[6:0], tx_wr_handle[6:0], rx_wr_request, rx_wr_handle};

  // Each bank decodes its own selects, so that every bank drives its own
  // select nets. The RX data is the default, because a bank that neither
  // fill nor TX claims writes only for RX or not at all. This keeps every
  // select within two gate levels of the request flops.
  for (genvar b = 0; b < WAYS; b++) begin : g_bank
    localparam logic [1:0] BANK_INDEX = 2'(b);

    logic fill_here;
    logic tx_here;
    logic select_fill;
    logic select_tx;
    logic select_rx;

    assign fill_here = fill_valid && fill_handle[8:7] == BANK_INDEX;
    assign tx_here   = tx_wr_request && tx_wr_handle[8:7] == BANK_INDEX;

    assign select_fill = fill_here;
    assign select_tx   = tx_here && !fill_here;
    assign select_rx   = !tx_here && !fill_here;

    assign bank_write_data[512*b +: 512] = ({512{select_fill}} & fill_data)
                                         | ({512{select_tx}}   & tx_wr_data)
                                         | ({512{select_rx}}   & rx_wr_data);
  end

endmodule
