module demod_equalizer
  import flatfish_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       advance,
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

  typedef struct packed {
    logic [DIGITS-1:0] negative;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] one;
  } booth_t;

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

  // every stage below moves once per arriving symbol
  logic stage_enable;
  logic line_clk;
  logic first_clk;
  logic second_clk;
  logic output_clk;

  assign stage_enable = advance | reset;

  clock_gate u_line_gate (
    .clk(clk),
    .enable(stage_enable),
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
    line_tag.kind <= in_kind;
    line_tag.rot <= in_rot;
    if (reset) begin
      line_valid <= '0;
      line_tag.valid <= 1'b0;
      line_tag.sof <= 1'b0;
    end else begin
      line_valid <= {line_valid[DELAY_TAPS-2:0], 1'b1};
      line_tag.valid <= 1'b1;
      line_tag.sof <= in_sof;
    end
  end

  // first stage: booth rows of every tap, partly reduced
  logic [ROWS-1:0][WIDTH-1:0]        real_rows;
  logic [ROWS-1:0][WIDTH-1:0]        imag_rows;
  logic [MIDDLE_ROWS-1:0][WIDTH-1:0] real_middle;
  logic [MIDDLE_ROWS-1:0][WIDTH-1:0] imag_middle;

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

  logic [MIDDLE_ROWS-1:0][WIDTH-1:0] real_middle_q;
  logic [MIDDLE_ROWS-1:0][WIDTH-1:0] imag_middle_q;
  tag_t                              first_tag;

  always_ff @(posedge first_clk) begin
    real_middle_q <= real_middle;
    imag_middle_q <= imag_middle;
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
  logic [LATE_ROWS-1:0][WIDTH-1:0] real_late;
  logic [LATE_ROWS-1:0][WIDTH-1:0] imag_late;
  logic [LATE_ROWS-1:0][WIDTH-1:0] real_late_q;
  logic [LATE_ROWS-1:0][WIDTH-1:0] imag_late_q;
  tag_t                            second_tag;

  demod_csa_tree #(
    .ROWS(MIDDLE_ROWS),
    .WIDTH(WIDTH),
    .OUT_ROWS(LATE_ROWS)
  ) u_real_second (
    .rows(real_middle_q),
    .reduced(real_late)
  );

  demod_csa_tree #(
    .ROWS(MIDDLE_ROWS),
    .WIDTH(WIDTH),
    .OUT_ROWS(LATE_ROWS)
  ) u_imag_second (
    .rows(imag_middle_q),
    .reduced(imag_late)
  );

  always_ff @(posedge second_clk) begin
    real_late_q <= real_late;
    imag_late_q <= imag_late;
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
    .rows(real_late_q),
    .reduced(real_pair)
  );

  demod_csa_tree #(
    .ROWS(LATE_ROWS),
    .WIDTH(WIDTH)
  ) u_imag_third (
    .rows(imag_late_q),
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
