package flatfish_tb_pkg;

  // design constants
  localparam int DELAY_TAPS = 8;
  localparam int SUM_WORDS = 64 * DELAY_TAPS;
  localparam int LLR_CREDITS = 64;
  localparam int MIN_HEADER_AND_DATA = 81 * DELAY_TAPS + 40;
  localparam logic [31:0] CHIP_ID = 32'h464C4631;
  localparam logic [15:0] REPORT_HEADER = 16'hF1A7;
  localparam logic [15:0] REPORT_TRAILER = 16'hF1A8;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_STICKY = 12'h00C;
  localparam logic [11:0] REG_HEADER_LEN = 12'h010;
  localparam logic [11:0] REG_PERIODS = 12'h014;
  localparam logic [11:0] REG_DATA_LEN = 12'h018;
  localparam logic [11:0] REG_SYNC_THRESHOLD = 12'h01C;
  localparam logic [11:0] REG_SYNC_MISS_LIMIT = 12'h020;
  localparam logic [11:0] REG_REF_SEED = 12'h024;
  localparam logic [11:0] REG_PAYLOAD_SEED = 12'h028;
  localparam logic [11:0] REG_MODCOD = 12'h02C;
  localparam logic [11:0] REG_LOOP = 12'h030;
  localparam logic [11:0] REG_SUM_SHIFT = 12'h034;
  localparam logic [11:0] REG_SOSF_INDEX = 12'h038;
  localparam logic [11:0] REG_EQ_TAP0 = 12'h040;
  localparam logic [11:0] REG_HIST_ADDR = 12'h080;
  localparam logic [11:0] REG_HIST_DATA_I = 12'h088;
  localparam logic [11:0] REG_HIST_DATA_Q = 12'h08C;
  localparam logic [11:0] REG_SUPERFRAMES = 12'h090;
  localparam logic [11:0] REG_FREQ = 12'h094;

  // status and sticky bits
  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_COMMIT_PENDING = 1;
  localparam int STATUS_HIST_DONE = 2;
  localparam logic [31:0] STATUS_END_MASK = 32'h0000_00F1;
  localparam int STICKY_FORMAT_ERROR = 0;
  localparam int STICKY_CREDIT_ERROR = 3;
  localparam logic [31:0] STICKY_BITS = 32'h0000_003F;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // case file markers
  localparam logic [39:0] LLR_SEPARATOR = {10{4'hE}};
  localparam logic [39:0] LLR_END = {10{4'hF}};
  localparam logic [31:0] CYCLE_SEPARATOR = {8{4'hE}};
  localparam logic [67:0] EST_SEPARATOR = {17{4'hE}};
  localparam logic [67:0] EST_END = {17{4'hF}};

  function automatic bit is_eq_tap(logic [11:0] address);
    int word = int'(address[11:2]);
    return word >= int'(REG_EQ_TAP0[11:2]) && word < int'(REG_EQ_TAP0[11:2]) + DELAY_TAPS;
  endfunction

  function automatic bit reg_mapped(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (is_eq_tap(word)) return 1'b1;
    case (word)
      REG_ID, REG_CONTROL, REG_STATUS, REG_STICKY, REG_HEADER_LEN, REG_PERIODS, REG_DATA_LEN,
      REG_SYNC_THRESHOLD, REG_SYNC_MISS_LIMIT, REG_REF_SEED, REG_PAYLOAD_SEED, REG_MODCOD,
      REG_LOOP, REG_SUM_SHIFT, REG_SOSF_INDEX, REG_HIST_ADDR, REG_HIST_DATA_I, REG_HIST_DATA_Q,
      REG_SUPERFRAMES, REG_FREQ: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // bits that a write stores and a read returns, zero for read-only registers
  function automatic logic [31:0] reg_write_mask(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (is_eq_tap(word)) return 32'h0FFF_0FFF;
    case (word)
      REG_CONTROL: return 32'h0000_000E;
      REG_HEADER_LEN: return 32'h0000_0FFF;
      REG_PERIODS: return 32'h0000_03FF;
      REG_DATA_LEN: return 32'h0000_07FF;
      REG_SYNC_THRESHOLD: return 32'h0000_07FF;
      REG_SYNC_MISS_LIMIT: return 32'h0000_000F;
      REG_REF_SEED: return 32'h0003_FFFF;
      REG_PAYLOAD_SEED: return 32'h0003_FFFF;
      REG_MODCOD: return 32'h0000_0F07;
      REG_LOOP: return 32'h0000_1F0F;
      REG_SUM_SHIFT: return 32'h0000_000F;
      REG_SOSF_INDEX: return 32'h0000_00FF;
      REG_HIST_ADDR: return 32'h0000_37FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset_value(logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    case (word)
      REG_ID: return CHIP_ID;
      REG_CONTROL: return 32'h0000_000E;
      REG_HEADER_LEN: return 32'd720;
      REG_PERIODS: return 32'd309;
      REG_DATA_LEN: return 32'd1916;
      REG_SYNC_THRESHOLD: return 32'd400;
      REG_SYNC_MISS_LIMIT: return 32'd3;
      REG_REF_SEED: return 32'd1;
      REG_PAYLOAD_SEED: return 32'd1;
      REG_MODCOD: return 32'h0000_0400;
      REG_LOOP: return 32'h0000_0C06;
      REG_SUM_SHIFT: return 32'd3;
      REG_SOSF_INDEX: return 32'd0;
      REG_EQ_TAP0: return 32'h0000_0400;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic int bits_per_symbol(logic [2:0] modulation);
    case (modulation)
      3'd0: return 2;
      3'd1: return 3;
      3'd2: return 4;
      3'd3: return 5;
      3'd4: return 6;
      default: return 0;
    endcase
  endfunction

  function automatic int superframe_length(logic [31:0] header_len, logic [31:0] periods, logic [31:0] data_len);
    return int'(header_len[11:0]) + int'(periods[9:0]) * (64 + int'(data_len[10:0]));
  endfunction

  // format check of COMMIT
  function automatic bit format_legal(logic [31:0] header_len, logic [31:0] periods, logic [31:0] data_len,
                                      logic [31:0] miss_limit, logic [31:0] modcod, logic [31:0] loop);
    int header = int'(header_len[11:0]);
    int period_count = int'(periods[9:0]);
    int data = int'(data_len[10:0]);
    if (header < 270) return 1'b0;
    if (period_count < 1) return 1'b0;
    if (data < 17 * DELAY_TAPS + 8 || data > 1984) return 1'b0;
    if (miss_limit[3:0] == 4'd0) return 1'b0;
    if (modcod[2:0] > 3'd4) return 1'b0;
    if (loop[12:8] > 5'd23) return 1'b0;
    if (header + data < MIN_HEADER_AND_DATA) return 1'b0;
    return 1'b1;
  endfunction

  // while locked, the new header must also leave the report window after the D of a running or pending format
  function automatic bit window_legal(logic [31:0] header_len, int running_data_len);
    return int'(header_len[11:0]) + running_data_len >= MIN_HEADER_AND_DATA;
  endfunction

  // xorshift32, never seeded with zero
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state = value;
    return value;
  endfunction

endpackage
