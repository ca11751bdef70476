module derotator (
  input  logic               clk,
  input  logic               advance,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic        [23:0] phase,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q
);

  localparam int LATENCY = 3;

  localparam int DIGITS = 6;
  localparam int WIDTH = 25;
  localparam int ROWS = 2 * DIGITS + 3;
  localparam int MIDDLE_ROWS = 4;

  // every booth row carries -2^12 at its own weight, and the sum is rounded by 2^10
  localparam logic [WIDTH-1:0] ROW_OFFSETS = WIDTH'(2 * 4096 * 1365);
  localparam logic [WIDTH-1:0] CONSTANT = WIDTH'(1024) - ROW_OFFSETS;

  logic [10:0] cos_magnitude;
  logic [10:0] sin_magnitude;
  logic        cos_negative;
  logic        sin_negative;

  logic [10:0] cos_magnitude_q;
  logic [10:0] sin_magnitude_q;
  logic        cos_negative_q;
  logic        sin_negative_q;
  logic [DIGITS-1:0] i_one_q;
  logic [DIGITS-1:0] i_two_q;
  logic [DIGITS-1:0] i_negative_q;
  logic [DIGITS-1:0] q_one_q;
  logic [DIGITS-1:0] q_two_q;
  logic [DIGITS-1:0] q_negative_q;

  logic [MIDDLE_ROWS-1:0][WIDTH-1:0] real_rows_q;
  logic [MIDDLE_ROWS-1:0][WIDTH-1:0] imag_rows_q;

  // stage 1: table read and booth encoding of the input
  sincos_table u_table (
    .angle(phase[23:15]),
    .cos_magnitude(cos_magnitude),
    .sin_magnitude(sin_magnitude),
    .cos_negative(cos_negative),
    .sin_negative(sin_negative)
  );

  function automatic logic [3*DIGITS-1:0] booth_encode(input logic [11:0] value);
    logic [12:0] padded;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;
    padded = {value, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      one[k] = padded[2*k+1] ^ padded[2*k];
      two[k] = (padded[2*k+2] & ~padded[2*k+1] & ~padded[2*k]) | (~padded[2*k+2] & padded[2*k+1] & padded[2*k]);
      negative[k] = padded[2*k+2];
    end
    return {negative, two, one};
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      cos_magnitude_q <= cos_magnitude;
      sin_magnitude_q <= sin_magnitude;
      cos_negative_q <= cos_negative;
      sin_negative_q <= sin_negative;
      {i_negative_q, i_two_q, i_one_q} <= booth_encode(in_i);
      {q_negative_q, q_two_q, q_one_q} <= booth_encode(in_q);
    end
  end

  // stage 2: partial products, partly reduced
  function automatic logic [WIDTH-1:0] booth_row(
    input logic        one,
    input logic        two,
    input logic        negative,
    input logic [10:0] magnitude,
    input int          digit
  );
    logic [11:0] selected;
    logic [12:0] field;
    selected = one ? {1'b0, magnitude} : (two ? {magnitude, 1'b0} : 12'd0);
    field = {~negative, selected ^ {12{negative}}};
    return WIDTH'(field) << (2 * digit);
  endfunction

  function automatic logic [WIDTH-1:0] booth_correction(input logic [DIGITS-1:0] negative);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int k = 0; k < DIGITS; k++) begin
      row[2*k] = negative[k];
    end
    return row;
  endfunction

  logic [DIGITS-1:0] real_cos_negative;
  logic [DIGITS-1:0] real_sin_negative;
  logic [DIGITS-1:0] imag_cos_negative;
  logic [DIGITS-1:0] imag_sin_negative;
  logic [ROWS-1:0][WIDTH-1:0] real_rows;
  logic [ROWS-1:0][WIDTH-1:0] imag_rows;
  logic [MIDDLE_ROWS-1:0][WIDTH-1:0] real_reduced;
  logic [MIDDLE_ROWS-1:0][WIDTH-1:0] imag_reduced;

  // real = i cos + q sin, imag = q cos - i sin
  assign real_cos_negative = i_negative_q ^ {DIGITS{cos_negative_q}};
  assign real_sin_negative = q_negative_q ^ {DIGITS{sin_negative_q}};
  assign imag_cos_negative = q_negative_q ^ {DIGITS{cos_negative_q}};
  assign imag_sin_negative = i_negative_q ^ {DIGITS{~sin_negative_q}};

  for (genvar k = 0; k < DIGITS; k++) begin : g_rows
    assign real_rows[k] = booth_row(i_one_q[k], i_two_q[k], real_cos_negative[k], cos_magnitude_q, k);
    assign real_rows[DIGITS+k] = booth_row(q_one_q[k], q_two_q[k], real_sin_negative[k], sin_magnitude_q, k);
    assign imag_rows[k] = booth_row(q_one_q[k], q_two_q[k], imag_cos_negative[k], cos_magnitude_q, k);
    assign imag_rows[DIGITS+k] = booth_row(i_one_q[k], i_two_q[k], imag_sin_negative[k], sin_magnitude_q, k);
  end

  assign real_rows[2*DIGITS] = booth_correction(real_cos_negative);
  assign real_rows[2*DIGITS+1] = booth_correction(real_sin_negative);
  assign real_rows[2*DIGITS+2] = CONSTANT;
  assign imag_rows[2*DIGITS] = booth_correction(imag_cos_negative);
  assign imag_rows[2*DIGITS+1] = booth_correction(imag_sin_negative);
  assign imag_rows[2*DIGITS+2] = CONSTANT;

  demod_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH),
    .OUT_ROWS(MIDDLE_ROWS)
  ) u_real_tree (
    .rows(real_rows),
    .reduced(real_reduced)
  );

  demod_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH),
    .OUT_ROWS(MIDDLE_ROWS)
  ) u_imag_tree (
    .rows(imag_rows),
    .reduced(imag_reduced)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      real_rows_q <= real_reduced;
      imag_rows_q <= imag_reduced;
    end
  end

  // stage 3: last reduction, carry propagation, scaling by 2^-11 and saturation
  function automatic logic signed [11:0] round_saturate(input logic [1:0][WIDTH-1:0] rows);
    logic signed [WIDTH-1:0] total;
    logic signed [13:0] scaled;
    total = rows[0] + rows[1];
    scaled = 14'(total >>> 11);
    if (scaled > 14'sd2047) begin
      return 12'sd2047;
    end
    if (scaled < -14'sd2048) begin
      return -12'sd2048;
    end
    return scaled[11:0];
  endfunction

  logic [1:0][WIDTH-1:0] real_pair;
  logic [1:0][WIDTH-1:0] imag_pair;

  demod_csa_tree #(
    .ROWS(MIDDLE_ROWS),
    .WIDTH(WIDTH)
  ) u_real_last (
    .rows(real_rows_q),
    .reduced(real_pair)
  );

  demod_csa_tree #(
    .ROWS(MIDDLE_ROWS),
    .WIDTH(WIDTH)
  ) u_imag_last (
    .rows(imag_rows_q),
    .reduced(imag_pair)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      out_i <= round_saturate(real_pair);
      out_q <= round_saturate(imag_pair);
    end
  end

endmodule
