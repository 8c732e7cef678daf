package tb_pkg;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BASE = 12'h010;
  localparam logic [11:0] REG_MB_COUNT = 12'h040;
  localparam logic [11:0] REG_MISS_COUNT = 12'h044;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h048;
  localparam logic [31:0] ID_VALUE = 32'h5650_3849;

  localparam int STATUS_PENDING = 0;
  localparam int STATUS_RELOAD = 1;
  localparam int STATUS_IDLE = 2;
  localparam int STATUS_LOADED = 3;

  // header beat kinds
  localparam logic [1:0] KIND_FRAME = 2'd1;
  localparam logic [1:0] KIND_MB = 2'd2;
  localparam logic [1:0] KIND_DELTA = 2'd3;

  localparam int MODE_NEW = 3;
  localparam int MODE_SPLIT = 4;

  // case file limits
  localparam int MAX_HEADER_BEATS = 16384;
  localparam int MAX_EXPECT_BEATS = 32768;
  localparam int MAX_FRAMES = 256;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "bench stopped");
  endfunction

  // xorshift32, the same sequence in every simulator
  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(inout logic [31:0] state, input int low, input int high);
    logic [31:0] value;
    value = next_random(state);
    return low + int'(value % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] seed_state(input int seed, input logic [31:0] salt);
    logic [31:0] state;
    state = 32'(seed) * 32'h9E37_79B9 ^ salt;
    if (state == '0)
      state = 32'h1234_5678;
    return state;
  endfunction

  // memory contents: byte at address with the epoch of its slot
  function automatic logic [7:0] memory_byte(input logic [31:0] address, input logic [31:0] epoch);
    logic [31:0] sum;
    sum = address * 32'h9E37_79B1 + epoch * 32'h85EB_CA6B;
    return sum[31:24];
  endfunction

  function automatic string case_path(input string test, input string file);
    return $sformatf("tests/cases/%s/%s", test, file);
  endfunction

endpackage
