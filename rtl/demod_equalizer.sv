module demod_equalizer
  import flatfish_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       advance,
  input  logic                       flow,
  input  logic                       load_taps,
  input  logic [DELAY_TAPS*24-1:0]   taps,
  input  logic signed [11:0]         in_i,
  input  logic signed [11:0]         in_q,
  input  logic [1:0]                 in_kind,
  input  logic [1:0]                 in_rot,
  input  logic                       in_sof,
  output logic signed [11:0]         y_i,
  output logic signed [11:0]         y_q,
  output logic                       y_valid,
  output logic                       y_sof,
  output logic [1:0]                 y_kind,
  output logic [1:0]                 y_rot
);

  localparam int DIGITS = 6;
  localparam int PRODUCTS = 2 * DELAY_TAPS;
  // sixteen products below 2^22 and the rounding fit 28 bits
  localparam int WIDTH = 28;
  localparam int ROWS = PRODUCTS * (DIGITS + 1) + 1;
  localparam int MIDDLE_ROWS = 16;
  localparam int LATE_ROWS = 4;

  // each booth row carries -2^12 at its own weight, and the sum is rounded by 2^9
  localparam logic [WIDTH-1:0] ROW_OFFSETS = WIDTH'(PRODUCTS * 4096 * 1365);
  localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(512) - ROW_OFFSETS;
  localparam int MIDDLE_BITS = MIDDLE_ROWS * WIDTH;
  localparam int LATE_BITS = LATE_ROWS * WIDTH;

  typedef struct packed {
    logic [DIGITS-1:0] negative;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] one;
  } booth_t;

  typedef struct packed {
    logic [ROWS-1:0][WIDTH-1:0] known;
    logic [ROWS-1:0][WIDTH-1:0] value;
  } row_constants_t;

  typedef struct packed {
    logic       valid;
    logic       sof;
    logic [1:0] kind;
    logic [1:0] rot;
  } tag_t;

  function automatic booth_t booth_encode(input logic [11:0] value);
    logic [12:0] padded;
    booth_t code;
    padded = {value, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      code.one[k] = padded[2*k+1] ^ padded[2*k];
      code.two[k] = (padded[2*k+2] & ~padded[2*k+1] & ~padded[2*k]) | (~padded[2*k+2] & padded[2*k+1] & padded[2*k]);
      code.negative[k] = padded[2*k+2];
    end
    return code;
  endfunction

  function automatic logic [WIDTH-1:0] booth_row(input booth_t code, input logic [11:0] sample, input int digit);
    logic [12:0] selected;
    logic [12:0] field;
    if (code.one[digit]) begin
      selected = {sample[11], sample};
    end else if (code.two[digit]) begin
      selected = {sample, 1'b0};
    end else begin
      selected = '0;
    end
    field = selected ^ {13{code.negative[digit]}};
    return WIDTH'({~field[12], field[11:0]}) << (2 * digit);
  endfunction

  function automatic logic [WIDTH-1:0] booth_correction(input logic [DIGITS-1:0] negative);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int k = 0; k < DIGITS; k++) begin
      row[2*k] = negative[k];
    end
    return row;
  endfunction

  // constant bits of the rows
  function automatic row_constants_t input_constants();
    row_constants_t rows;
    rows.known = '1;
    rows.value = '0;
    for (int p = 0; p < PRODUCTS; p++) begin
      for (int k = 0; k < DIGITS; k++) begin
        rows.known[p*(DIGITS+1)+k] = ~(WIDTH'(13'h1fff) << (2 * k));
        rows.known[p*(DIGITS+1)+DIGITS][2*k] = 1'b0;
      end
    end
    rows.value[ROWS-1] = CONSTANT;
    return rows;
  endfunction

  // follows the grouping of demod_csa_tree, three rows to a sum and a carry row
  function automatic row_constants_t reduce_constants(input row_constants_t rows, input int count, input int out_rows);
    row_constants_t next;
    int groups;
    logic [WIDTH-1:0] zeros;
    logic [WIDTH-1:0] ones;
    logic [2:0][WIDTH-1:0] known;
    logic [2:0][WIDTH-1:0] value;
    while (count > out_rows) begin
      groups = count / 3;
      next.known = '1;
      next.value = '0;
      for (int g = 0; g < groups; g++) begin
        for (int i = 0; i < 3; i++) begin
          known[i] = rows.known[3*g+i];
          value[i] = rows.value[3*g+i];
        end
        zeros = (known[0] & ~value[0] & known[1] & ~value[1]) | (known[0] & ~value[0] & known[2] & ~value[2])
              | (known[1] & ~value[1] & known[2] & ~value[2]);
        ones = (known[0] & value[0] & known[1] & value[1]) | (known[0] & value[0] & known[2] & value[2])
             | (known[1] & value[1] & known[2] & value[2]);
        next.known[2*g] = known[0] & known[1] & known[2];
        next.value[2*g] = (value[0] ^ value[1] ^ value[2]) & next.known[2*g];
        next.known[2*g+1] = {zeros[WIDTH-2:0] | ones[WIDTH-2:0], 1'b1};
        next.value[2*g+1] = {ones[WIDTH-2:0], 1'b0};
      end
      for (int r = 3 * groups; r < count; r++) begin
        next.known[r-groups] = rows.known[r];
        next.value[r-groups] = rows.value[r];
      end
      rows = next;
      count = count - groups;
    end
    for (int r = count; r < ROWS; r++) begin
      rows.known[r] = '1;
      rows.value[r] = '0;
    end
    return rows;
  endfunction

  function automatic int live_below(input logic [MIDDLE_BITS-1:0] known, input int position);
    int count;
    count = 0;
    for (int b = 0; b < position; b++) begin
      count += int'(!known[b]);
    end
    return count;
  endfunction

  localparam row_constants_t MIDDLE_CONSTANTS = reduce_constants(input_constants(), ROWS, MIDDLE_ROWS);
  localparam row_constants_t LATE_CONSTANTS = reduce_constants(MIDDLE_CONSTANTS, MIDDLE_ROWS, LATE_ROWS);
  localparam logic [MIDDLE_BITS-1:0] MIDDLE_KNOWN = MIDDLE_CONSTANTS.known[MIDDLE_ROWS-1:0];
  localparam logic [MIDDLE_BITS-1:0] MIDDLE_VALUE = MIDDLE_CONSTANTS.value[MIDDLE_ROWS-1:0];
  localparam logic [LATE_BITS-1:0] LATE_KNOWN = LATE_CONSTANTS.known[LATE_ROWS-1:0];
  localparam logic [LATE_BITS-1:0] LATE_VALUE = LATE_CONSTANTS.value[LATE_ROWS-1:0];
  localparam int MIDDLE_LIVE = live_below(MIDDLE_KNOWN, MIDDLE_BITS);
  localparam int LATE_LIVE = live_below(MIDDLE_BITS'(LATE_KNOWN), LATE_BITS);

  // tap settings, booth coded as they load with the marked symbol
  logic   tap_clk;
  booth_t tap_real [DELAY_TAPS];
  booth_t tap_imag [DELAY_TAPS];

  clock_gate u_tap_gate (
    .clk(clk),
    .enable(load_taps),
    .test_enable(scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int d = 0; d < DELAY_TAPS; d++) begin
      tap_real[d] <= booth_encode(taps[24*d +: 12]);
      tap_imag[d] <= booth_encode(taps[24*d+12 +: 12]);
    end
  end

  // line per arriving symbol, later stages with the flow
  logic line_enable;
  logic stage_enable;
  logic line_clk;
  logic first_clk;
  logic second_clk;
  logic output_clk;

  assign line_enable = advance | reset;
  assign stage_enable = flow | reset;

  clock_gate u_line_gate (
    .clk(clk),
    .enable(line_enable),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  clock_gate u_first_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  clock_gate u_second_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  clock_gate u_output_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // delay line, newest symbol at index 0
  logic [11:0]           line_i [DELAY_TAPS];
  logic [11:0]           line_q [DELAY_TAPS];
  logic [DELAY_TAPS-1:0] line_valid;
  tag_t                  line_tag;

  always_ff @(posedge line_clk) begin
    line_i[0] <= in_i;
    line_q[0] <= in_q;
    for (int d = 1; d < DELAY_TAPS; d++) begin
      line_i[d] <= line_i[d-1];
      line_q[d] <= line_q[d-1];
    end
    if (reset) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[DELAY_TAPS-2:0], 1'b1};
    end
  end

  // the tag is valid only in the cycle after an arrival, so the first stage takes each symbol once
  always_ff @(posedge first_clk) begin
    line_tag.kind <= in_kind;
    line_tag.rot <= in_rot;
    if (reset) begin
      line_tag.valid <= 1'b0;
      line_tag.sof <= 1'b0;
    end else begin
      line_tag.valid <= advance;
      line_tag.sof <= in_sof;
    end
  end

  // first stage: booth rows of every tap, partly reduced
  logic [ROWS-1:0][WIDTH-1:0] real_rows;
  logic [ROWS-1:0][WIDTH-1:0] imag_rows;
  logic [MIDDLE_BITS-1:0]     real_middle;
  logic [MIDDLE_BITS-1:0]     imag_middle;

  for (genvar d = 0; d < DELAY_TAPS; d++) begin : g_tap
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    booth_t      tap_imag_negated;

    // the digits of -h are those of h with their signs turned
    assign tap_imag_negated.one = tap_imag[d].one;
    assign tap_imag_negated.two = tap_imag[d].two;
    assign tap_imag_negated.negative = ~tap_imag[d].negative;

    // the line reads zero until a symbol has reached the entry
    assign sample_i = line_valid[d] ? line_i[d] : 12'd0;
    assign sample_q = line_valid[d] ? line_q[d] : 12'd0;

    for (genvar k = 0; k < DIGITS; k++) begin : g_digit
      assign real_rows[(2*d)*(DIGITS+1)+k] = booth_row(tap_real[d], sample_i, k);
      assign real_rows[(2*d+1)*(DIGITS+1)+k] = booth_row(tap_imag_negated, sample_q, k);
      assign imag_rows[(2*d)*(DIGITS+1)+k] = booth_row(tap_real[d], sample_q, k);
      assign imag_rows[(2*d+1)*(DIGITS+1)+k] = booth_row(tap_imag[d], sample_i, k);
    end

    assign real_rows[(2*d)*(DIGITS+1)+DIGITS] = booth_correction(tap_real[d].negative);
    assign real_rows[(2*d+1)*(DIGITS+1)+DIGITS] = booth_correction(tap_imag_negated.negative);
    assign imag_rows[(2*d)*(DIGITS+1)+DIGITS] = booth_correction(tap_real[d].negative);
    assign imag_rows[(2*d+1)*(DIGITS+1)+DIGITS] = booth_correction(tap_imag[d].negative);
  end

  assign real_rows[ROWS-1] = CONSTANT;
  assign imag_rows[ROWS-1] = CONSTANT;

  demod_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH),
    .OUT_ROWS(MIDDLE_ROWS)
  ) u_real_first (
    .rows(real_rows),
    .reduced(real_middle)
  );

  demod_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH),
    .OUT_ROWS(MIDDLE_ROWS)
  ) u_imag_first (
    .rows(imag_rows),
    .reduced(imag_middle)
  );

  // Bits that the tree leaves constant are wired as constants, not registered.
  // Synthesis keeps every register, and the place-and-route timer takes flops
  // that hold a constant as one signal switching at several inputs of the
  // adders behind them, so that the second stage misses setup.
  logic [MIDDLE_LIVE-1:0] real_middle_live;
  logic [MIDDLE_LIVE-1:0] imag_middle_live;
  logic [MIDDLE_LIVE-1:0] real_middle_q;
  logic [MIDDLE_LIVE-1:0] imag_middle_q;
  logic [MIDDLE_BITS-1:0] real_middle_rows;
  logic [MIDDLE_BITS-1:0] imag_middle_rows;
  tag_t                   first_tag;

  for (genvar b = 0; b < MIDDLE_BITS; b++) begin : g_middle_bit
    if (MIDDLE_KNOWN[b]) begin : g_constant
      assign real_middle_rows[b] = MIDDLE_VALUE[b];
      assign imag_middle_rows[b] = MIDDLE_VALUE[b];
    end else begin : g_live
      localparam int INDEX = live_below(MIDDLE_KNOWN, b);
      assign real_middle_live[INDEX] = real_middle[b];
      assign imag_middle_live[INDEX] = imag_middle[b];
      assign real_middle_rows[b] = real_middle_q[INDEX];
      assign imag_middle_rows[b] = imag_middle_q[INDEX];
    end
  end

  always_ff @(posedge first_clk) begin
    real_middle_q <= real_middle_live;
    imag_middle_q <= imag_middle_live;
    first_tag.kind <= line_tag.kind;
    first_tag.rot <= line_tag.rot;
    if (reset) begin
      first_tag.valid <= 1'b0;
      first_tag.sof <= 1'b0;
    end else begin
      first_tag.valid <= line_tag.valid;
      first_tag.sof <= line_tag.sof;
    end
  end

  // second stage: further reduction
  logic [LATE_BITS-1:0] real_late;
  logic [LATE_BITS-1:0] imag_late;
  logic [LATE_LIVE-1:0] real_late_live;
  logic [LATE_LIVE-1:0] imag_late_live;
  logic [LATE_LIVE-1:0] real_late_q;
  logic [LATE_LIVE-1:0] imag_late_q;
  logic [LATE_BITS-1:0] real_late_rows;
  logic [LATE_BITS-1:0] imag_late_rows;
  tag_t                 second_tag;

  demod_csa_tree #(
    .ROWS(MIDDLE_ROWS),
    .WIDTH(WIDTH),
    .OUT_ROWS(LATE_ROWS)
  ) u_real_second (
    .rows(real_middle_rows),
    .reduced(real_late)
  );

  demod_csa_tree #(
    .ROWS(MIDDLE_ROWS),
    .WIDTH(WIDTH),
    .OUT_ROWS(LATE_ROWS)
  ) u_imag_second (
    .rows(imag_middle_rows),
    .reduced(imag_late)
  );

  for (genvar b = 0; b < LATE_BITS; b++) begin : g_late_bit
    if (LATE_KNOWN[b]) begin : g_constant
      assign real_late_rows[b] = LATE_VALUE[b];
      assign imag_late_rows[b] = LATE_VALUE[b];
    end else begin : g_live
      localparam int INDEX = live_below(MIDDLE_BITS'(LATE_KNOWN), b);
      assign real_late_live[INDEX] = real_late[b];
      assign imag_late_live[INDEX] = imag_late[b];
      assign real_late_rows[b] = real_late_q[INDEX];
      assign imag_late_rows[b] = imag_late_q[INDEX];
    end
  end

  always_ff @(posedge second_clk) begin
    real_late_q <= real_late_live;
    imag_late_q <= imag_late_live;
    second_tag.kind <= first_tag.kind;
    second_tag.rot <= first_tag.rot;
    if (reset) begin
      second_tag.valid <= 1'b0;
      second_tag.sof <= 1'b0;
    end else begin
      second_tag.valid <= first_tag.valid;
      second_tag.sof <= first_tag.sof;
    end
  end

  // third stage: last reduction, carry propagation, scaling by 2^-10 and saturation
  localparam logic signed [WIDTH-11:0] HIGHEST = 2047;
  localparam logic signed [WIDTH-11:0] LOWEST = -2048;

  function automatic logic signed [11:0] round_saturate(input logic [1:0][WIDTH-1:0] pair);
    logic signed [WIDTH-1:0] total;
    logic signed [WIDTH-11:0] scaled;
    total = pair[0] + pair[1];
    scaled = (WIDTH-10)'(total >>> 10);
    if (scaled > HIGHEST) begin
      return 12'sd2047;
    end
    if (scaled < LOWEST) begin
      return -12'sd2048;
    end
    return scaled[11:0];
  endfunction

  logic [1:0][WIDTH-1:0] real_pair;
  logic [1:0][WIDTH-1:0] imag_pair;

  demod_csa_tree #(
    .ROWS(LATE_ROWS),
    .WIDTH(WIDTH)
  ) u_real_third (
    .rows(real_late_rows),
    .reduced(real_pair)
  );

  demod_csa_tree #(
    .ROWS(LATE_ROWS),
    .WIDTH(WIDTH)
  ) u_imag_third (
    .rows(imag_late_rows),
    .reduced(imag_pair)
  );

  always_ff @(posedge output_clk) begin
    y_i <= round_saturate(real_pair);
    y_q <= round_saturate(imag_pair);
    y_kind <= second_tag.kind;
    y_rot <= second_tag.rot;
    if (reset) begin
      y_valid <= 1'b0;
      y_sof <= 1'b0;
    end else begin
      y_valid <= second_tag.valid;
      y_sof <= second_tag.sof;
    end
  end

endmodule
