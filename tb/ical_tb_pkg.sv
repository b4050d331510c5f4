package ical_tb_pkg;

  typedef struct packed {
    logic [15:0] skew;
    logic [15:0] gain;
    logic [15:0] offset;
  } coef_t;

  typedef coef_t [3:0] coef_set_t;

  localparam logic [15:0] DEFAULT_GAIN = 16'h8000;
  localparam logic [63:0] DEFAULT_WORD = {16'h0000, 16'h0000, 16'h8000, 16'h0000};

  localparam int BRANCH_TAPS = 6;
  localparam int WINDOW_BEHIND = (BRANCH_TAPS - 1) / 2;

  // packet operations
  localparam int OP_REG_WRITE = 1;
  localparam int OP_REG_READ = 2;
  localparam int OP_TABLE_WRITE = 3;
  localparam int OP_TABLE_READ = 4;

  // register addresses
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_STATUS = 8'h02;
  localparam int REG_TEMP_CODE = 8'h03;
  localparam int REG_SNAPSHOT_COUNT = 8'h04;
  localparam int REG_SKIP_COUNT = 8'h05;
  localparam int REG_DISCARD_COUNT = 8'h06;
  localparam int REG_FOLD_COUNT = 8'h07;
  localparam int REG_INVALID_COUNT = 8'h08;
  localparam int REG_PACKET_ERROR_COUNT = 8'h09;
  localparam int REG_SATURATION_COUNT = 8'h0A;
  localparam int REG_ESTIMATOR_CYCLES = 8'h0B;
  localparam int REG_OFFSET_RESIDUAL = 8'h10;
  localparam int REG_GAIN_RESIDUAL = 8'h14;
  localparam int REG_SKEW_RESIDUAL = 8'h18;
  localparam int REG_ACTIVE_OFFSET = 8'h20;
  localparam int REG_ACTIVE_GAIN = 8'h24;
  localparam int REG_ACTIVE_SKEW = 8'h28;

  localparam logic [15:0] ID_VALUE = 16'h1CA1;

  function automatic coef_set_t default_set();
    coef_set_t set;
    for (int k = 0; k < 4; k++) begin
      set[k].offset = 16'h0000;
      set[k].gain = DEFAULT_GAIN;
      set[k].skew = 16'h0000;
    end
    return set;
  endfunction

  // packet words
  function automatic logic [31:0] reg_header(int op, int address, logic [15:0] data);
    return {1'b1, 3'(op), 4'b0000, 8'(address), data};
  endfunction

  function automatic logic [31:0] table_header(int op, int k, int first, int count);
    return {1'b1, 3'(op), 2'(k), 2'b00, 1'b0, 7'(first), 9'h000, 7'(count - 1)};
  endfunction

  function automatic logic [31:0] data_word(logic [15:0] value, logic [14:0] ignored);
    return {1'b0, ignored, value};
  endfunction

  // lane arithmetic
  function automatic longint tap_h1(int j);
    case (j)
      -2: return 205;
      -1: return -2048;
      0: return -1366;
      1: return 4096;
      2: return -1024;
      3: return 137;
      default: return 0;
    endcase
  endfunction

  function automatic longint tap_h2(int j);
    case (j)
      -2: return -171;
      -1: return 2731;
      0: return -5120;
      1: return 2731;
      2: return -171;
      default: return 0;
    endcase
  endfunction

  function automatic longint quarter_sample(logic [11:0] x, coef_t set);
    longint d;
    longint g;
    d = (longint'($signed(x)) <<< 4) - longint'($signed(set.offset));
    g = longint'(set.gain);
    return (d * g + 65536) >>> 17;
  endfunction

  function automatic logic [13:0] saturate14(longint value);
    if (value > 8191)
      return 14'h1FFF;
    if (value < -8192)
      return 14'h2000;
    return value[13:0];
  endfunction

  // s holds the window from j = -WINDOW_BEHIND at index 0; the result is in half LSBs,
  // before saturation
  function automatic longint farrow_unsaturated(longint s [BRANCH_TAPS], logic [15:0] skew);
    longint c1;
    longint c2;
    longint u;
    longint p;
    longint y;
    c1 = 0;
    c2 = 0;
    for (int i = 0; i < BRANCH_TAPS; i++) begin
      c1 += tap_h1(i - WINDOW_BEHIND) * s[i];
      c2 += tap_h2(i - WINDOW_BEHIND) * s[i];
    end
    c1 = (c1 + 2048) >>> 12;
    c2 = (c2 + 2048) >>> 12;
    u = longint'($signed(skew));
    p = c1 + ((u * c2 + 16384) >>> 15);
    y = s[WINDOW_BEHIND] + ((u * p + 16384) >>> 15);
    return (y + 1) >>> 1;
  endfunction

  function automatic logic [13:0] farrow(longint s [BRANCH_TAPS], logic [15:0] skew);
    return saturate14(farrow_unsaturated(s, skew));
  endfunction

  // blend
  function automatic logic [15:0] blend_field(logic [15:0] low, logic [15:0] high, int fraction, bit is_signed);
    longint lo;
    longint hi;
    lo = is_signed ? longint'($signed(low)) : longint'(low);
    hi = is_signed ? longint'($signed(high)) : longint'(high);
    return 16'(lo + (((hi - lo) * fraction + 16) >>> 5));
  endfunction

  function automatic coef_t blend_word(logic [63:0] low_word, logic [63:0] high_word, int bin, int fraction);
    coef_t result;
    logic [63:0] low;
    logic [63:0] high;
    low = low_word;
    high = high_word;
    if (bin == 127) begin
      result.offset = low[15:0];
      result.gain = low[31:16];
      result.skew = low[47:32];
      return result;
    end
    if (low[63:48] == 0 && high[63:48] != 0)
      low = high;
    else if (high[63:48] == 0 && low[63:48] != 0)
      high = low;
    result.offset = blend_field(low[15:0], high[15:0], fraction, 1'b1);
    result.gain = blend_field(low[31:16], high[31:16], fraction, 1'b0);
    result.skew = blend_field(low[47:32], high[47:32], fraction, 1'b1);
    return result;
  endfunction

  // fold
  function automatic logic [15:0] fold_field(logic [15:0] applied, logic [15:0] residual, logic [15:0] stored,
                                              logic [15:0] confidence, bit is_signed);
    longint target;
    longint value;
    longint diff;
    longint step;
    int shift;
    value = is_signed ? longint'($signed(stored)) : longint'(stored);
    target = (is_signed ? longint'($signed(applied)) : longint'(applied)) + longint'($signed(residual));
    if (is_signed) begin
      if (target > 32767)
        target = 32767;
      if (target < -32768)
        target = -32768;
    end else begin
      if (target > 65535)
        target = 65535;
      if (target < 0)
        target = 0;
    end
    shift = 0;
    while (shift < 4 && (longint'(confidence) + 1) >= (longint'(1) << (shift + 1)))
      shift++;
    diff = target - value;
    if (shift == 0)
      step = diff;
    else begin
      step = (diff + (longint'(1) << (shift - 1))) >>> shift;
      if (step == 0 && diff > 0)
        step = 1;
      if (step == 0 && diff < 0)
        step = -1;
    end
    return 16'(value + step);
  endfunction

  function automatic logic [63:0] fold_word(logic [63:0] stored, coef_t applied, logic [15:0] offset_residual,
                                             logic [15:0] gain_residual, logic [15:0] skew_residual, bit valid);
    logic [63:0] result;
    logic [15:0] confidence;
    confidence = stored[63:48];
    result = stored;
    result[15:0] = fold_field(applied.offset, offset_residual, stored[15:0], confidence, 1'b1);
    if (valid) begin
      result[31:16] = fold_field(applied.gain, gain_residual, stored[31:16], confidence, 1'b0);
      result[47:32] = fold_field(applied.skew, skew_residual, stored[47:32], confidence, 1'b1);
      result[63:48] = (confidence == 16'hFFFF) ? 16'hFFFF : confidence + 16'd1;
    end
    return result;
  endfunction

endpackage
