// ============================================================================
// context_bank.sv    Context data bank with arbiter and registers
// ============================================================================

module context_bank #(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // fill and write-back read
  input  logic         fill_valid,
  input  logic [8:0]   fill_handle,
  input  logic         fill_row,
  input  logic         wbrd_valid,
  input  logic [8:0]   wbrd_handle,
  input  logic         wbrd_row,
  output logic         wbrd_grant,

  // engine row updates
  input  logic         tx_wr_request,
  input  logic [8:0]   tx_wr_handle,
  input  logic         tx_wr_row,
  output logic         tx_wr_grant,
  input  logic         rx_wr_request,
  input  logic [8:0]   rx_wr_handle,
  input  logic         rx_wr_row,
  output logic         rx_wr_grant,

  // engine reads
  input  logic         tx_rd_request,
  input  logic [8:0]   tx_rd_handle,
  input  logic         tx_rd_row,
  output logic         tx_rd_grant,
  input  logic         rx_rd_request,
  input  logic [8:0]   rx_rd_handle,
  input  logic         rx_rd_row,
  output logic         rx_rd_grant,

  // data
  input  logic [511:0] write_data,
  output logic [511:0] read_data,
  output logic [3:0]   owner_tx,
  output logic [3:0]   owner_rx,
  output logic [3:0]   owner_wb
);

  localparam logic [1:0] BANK_INDEX = 2'(BANK);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  logic fill_here;
  logic wbrd_here;
  logic tx_wr_here;
  logic rx_wr_here;
  logic tx_rd_here;
  logic rx_rd_here;

  assign fill_here  = fill_valid    && fill_handle[8:7]  == BANK_INDEX;
  assign wbrd_here  = wbrd_valid    && wbrd_handle[8:7]  == BANK_INDEX;
  assign tx_wr_here = tx_wr_request && tx_wr_handle[8:7] == BANK_INDEX;
  assign rx_wr_here = rx_wr_request && rx_wr_handle[8:7] == BANK_INDEX;
  assign tx_rd_here = tx_rd_request && tx_rd_handle[8:7] == BANK_INDEX;
  assign rx_rd_here = rx_rd_request && rx_rd_handle[8:7] == BANK_INDEX;

  // The write-back read request arrives late, so each engine grant is formed
  // from the other requests first and the write-back term is applied last.
  // Fill is never refused, so it needs no grant.
  logic tx_wr_clear;
  logic rx_wr_clear;
  logic tx_rd_clear;
  logic rx_rd_clear;

  assign tx_wr_clear = tx_wr_here && !fill_here;
  assign rx_wr_clear = rx_wr_here && !fill_here && !tx_wr_here;
  assign tx_rd_clear = tx_rd_here && !fill_here && !tx_wr_here && !rx_wr_here;
  assign rx_rd_clear = rx_rd_here && !fill_here && !tx_wr_here && !rx_wr_here && !tx_rd_here;

  assign wbrd_grant  = wbrd_here && !fill_here;
  assign tx_wr_grant = tx_wr_clear && !wbrd_here;
  assign rx_wr_grant = rx_wr_clear && !wbrd_here;
  assign tx_rd_grant = tx_rd_clear && !wbrd_here;
  assign rx_rd_grant = rx_rd_clear && !wbrd_here;

  // --------------------------------------------------------------------------
  // Macro access
  // --------------------------------------------------------------------------

  logic       access;
  logic       write;
  logic [7:0] address;

  assign access = fill_here || wbrd_here || tx_wr_here || rx_wr_here || tx_rd_here || rx_rd_here;
  assign write  = fill_here || tx_wr_grant || rx_wr_grant;

  // The engine read requests carry the late order check against their own
  // write port, so the read address is chosen apart and joins last.
  logic       write_side;
  logic [7:0] write_address;
  logic [7:0] read_address;

  always_comb begin
    write_side = fill_here || wbrd_here || tx_wr_here || rx_wr_here;
    if (fill_here) begin
      write_address = {fill_handle[6:0], fill_row};
    end else if (wbrd_here) begin
      write_address = {wbrd_handle[6:0], wbrd_row};
    end else if (tx_wr_here) begin
      write_address = {tx_wr_handle[6:0], tx_wr_row};
    end else begin
      write_address = {rx_wr_handle[6:0], rx_wr_row};
    end
    if (tx_rd_here) begin
      read_address = {tx_rd_handle[6:0], tx_rd_row};
    end else begin
      read_address = {rx_rd_handle[6:0], rx_rd_row};
    end
    address = write_side ? write_address : read_address;
  end

  logic [511:0] macro_data;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_256x128 u_sram (
      .clk          (clk),
      .enable       (access),
      .write_enable (write),
      .address      (address),
      .write_data   (write_data[128*m +: 128]),
      .read_data    (macro_data[128*m +: 128])
    );
  end

  // --------------------------------------------------------------------------
  // Read owner
  // --------------------------------------------------------------------------

  logic read_tx;
  logic read_rx;
  logic read_wb;
  logic read_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tx <= 1'b0;
      read_rx <= 1'b0;
      read_wb <= 1'b0;
    end else begin
      read_tx <= tx_rd_grant;
      read_rx <= rx_rd_grant;
      read_wb <= wbrd_grant;
    end
  end

  assign read_any = read_tx || read_rx || read_wb;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // Each macro slice gets its own owner copies, so that no select net carries
  // more than 128 crossbar gates. The keep attribute stops synthesis from
  // merging the copies back into one flop per sink.
  for (genvar m = 0; m < 4; m++) begin : g_slice
    logic slice_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_any),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    logic [127:0] slice_data;

    always_ff @(posedge slice_clk) begin
      slice_data <= macro_data[128*m +: 128];
    end

    assign read_data[128*m +: 128] = slice_data;

    logic slice_tx;
    logic slice_rx;
    logic slice_wb;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_tx <= 1'b0;
        slice_rx <= 1'b0;
        slice_wb <= 1'b0;
      end else begin
        slice_tx <= read_tx;
        slice_rx <= read_rx;
        slice_wb <= read_wb;
      end
    end

    assign owner_tx[m] = slice_tx;
    assign owner_rx[m] = slice_rx;
    assign owner_wb[m] = slice_wb;
  end

endmodule
