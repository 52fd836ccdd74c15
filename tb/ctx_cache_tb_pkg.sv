// ============================================================================
// ctx_cache_tb_pkg.sv    Testbench constants, encodings and data patterns
// ============================================================================

`timescale 1ns/1ps

package ctx_cache_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int WAYS      = 4;
  localparam int SETS      = 128;
  localparam int SLOTS     = WAYS * SETS;
  localparam int MAX_COUNT = 31;

  localparam int ENGINE_TX   = 0;
  localparam int ENGINE_RX   = 1;
  localparam int WRITER_FILL = 2;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONFIG          = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_STAT_CLEAR      = 12'h00C;
  localparam logic [11:0] REG_CTX_BASE_LO     = 12'h010;
  localparam logic [11:0] REG_CTX_BASE_HI     = 12'h014;
  localparam logic [11:0] REG_ERROR           = 12'h020;
  localparam logic [11:0] REG_WB_FAILED       = 12'h024;
  localparam logic [11:0] REG_WB_CLEAR        = 12'h028;
  localparam logic [11:0] REG_WB_FAILED_CONN  = 12'h040;
  localparam logic [11:0] REG_STAT_ACQ_HIT    = 12'h100;
  localparam logic [11:0] REG_STAT_ACQ_MISS   = 12'h104;
  localparam logic [11:0] REG_STAT_HINT_CLAIM = 12'h108;
  localparam logic [11:0] REG_STAT_HINT_DROP  = 12'h10C;
  localparam logic [11:0] REG_STAT_WRITEBACK  = 12'h110;
  localparam logic [11:0] REG_STAT_FILL_ERROR = 12'h114;

  localparam logic [31:0] ID_VALUE = 32'h43584301;

  // ==========================================================================
  // Encodings
  // ==========================================================================

  function automatic logic [6:0] set_of(logic [23:0] conn);
    return conn[6:0] ^ conn[13:7] ^ conn[20:14] ^ {4'b0, conn[23:21]};
  endfunction

  // Connection number `index` of a set; the upper bits are spread so that
  // different sets and indices give unrelated IDs
  function automatic logic [23:0] conn_in_set(int set, int index);
    logic [16:0] upper;
    logic [23:0] conn;
    upper = 17'(index * 1237 + 97);
    conn  = {upper, 7'b0};
    conn[6:0] = 7'(set) ^ conn[13:7] ^ conn[20:14] ^ {4'b0, conn[23:21]};
    return conn;
  endfunction

  function automatic logic [63:0] row_address(logic [63:0] base, logic [23:0] conn, bit row);
    return base + {33'b0, conn, 7'b0} + (row ? 64'd64 : 64'd0);
  endfunction

  function automatic logic [8:0] make_handle(int way, int set);
    return {2'(way), 7'(set)};
  endfunction

  function automatic int way_of(logic [8:0] handle);
    return int'(handle[8:7]);
  endfunction

  // ==========================================================================
  // Data patterns
  // ==========================================================================

  // Host memory content that was never written; word 7 carries a marker
  // that no engine update uses
  function automatic logic [511:0] host_pattern(logic [63:0] address);
    logic [511:0] data;
    logic [63:0]  word;
    word = address ^ 64'h9E37_79B9_7F4A_7C15;
    for (int k = 0; k < 8; k++) begin
      word = word * 64'h5851_F42D_4C95_7F2D + 64'h1405_7B7E_F767_814F;
      data[64*k +: 64] = word;
    end
    data[511:480] = 32'h4057_0000 | {16'h0, address[21:6]};
    return data;
  endfunction

  // Data of an R beat whose read was presented before a core reset. The
  // block must discard it, so it differs from every row that a fill or an
  // update can leave in a slot.
  function automatic logic [511:0] stale_pattern(logic [63:0] address);
    logic [511:0] data;
    data          = ~host_pattern(address);
    data[511:480] = 32'h57A1_0000 | {16'h0, address[21:6]};
    return data;
  endfunction

  function automatic logic [511:0] update_pattern(int engine, logic [23:0] conn, bit row,
                                                  int unsigned serial);
    logic [511:0] data;
    logic [63:0]  word;
    word = {8'(engine), conn, 31'(serial), row};
    for (int k = 0; k < 8; k++) begin
      word = word * 64'h2545_F491_4F6C_DD1D + 64'h0000_0000_DEAD_BEEF;
      data[64*k +: 64] = word;
    end
    data[511:480] = {4'hD, 4'(engine), 7'b0, row, 16'(serial)};
    data[479:448] = {8'h0, conn};
    data[447:416] = 32'(serial);
    return data;
  endfunction

  // ==========================================================================
  // Engine results
  // ==========================================================================

  typedef struct {
    logic [23:0] conn;
    logic [8:0]  handle;
    logic        error;
    int          latency;
    longint      cycle;
  } acquire_result_t;

  typedef struct {
    logic [8:0]   handle;
    logic [511:0] row0;
    logic [511:0] row1;
    int           latency;
    longint       cycle;
  } read_result_t;

  typedef struct {
    bit          aborted;
    bit          b_raised;
    logic [31:0] data;
    logic [1:0]  resp;
    longint      cycle;
  } register_result_t;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64; $urandom is not used because gate-level runs reseed it
  function automatic logic [31:0] next_random(ref logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0] ^ state[63:32];
  endfunction

  function automatic int random_range(ref logic [63:0] state, input int low, input int high);
    logic [31:0] value;
    value = next_random(state);
    if (high <= low) return low;
    return low + int'(value % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(ref logic [63:0] state, input int percent);
    return random_range(state, 0, 99) < percent;
  endfunction

endpackage
