module demod_frequency (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        update,
  input  logic        marker,
  input  logic [23:0] proportional,
  input  logic [1:0]  turns,
  input  logic [23:0] frequency,
  output logic [23:0] measured
);

  localparam int SUM_BITS = 46;
  localparam int COUNT_BITS = 22;
  localparam int QUOTIENT_BITS = 24;

  logic step_clk;
  logic divider_clk;
  logic result_clk;

  logic start;
  logic [4:0] division_count;

  clock_gate u_step_gate (
    .clk(clk),
    .enable(update | reset),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  clock_gate u_divider_gate (
    .clk(clk),
    .enable(start | (division_count != '0) | reset),
    .test_enable(scan_en),
    .gated_clk(divider_clk)
  );

  clock_gate u_result_gate (
    .clk(clk),
    .enable((division_count == 5'd1) | reset),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // phase step of the nco without the quarter turns
  logic [23:0] sampled_proportional;
  logic [1:0]  sampled_turns;
  logic [23:0] sampled_frequency;
  logic [23:0] step;

  always_ff @(posedge step_clk) begin
    if (reset) begin
      sampled_proportional <= '0;
      sampled_turns <= '0;
      sampled_frequency <= '0;
      step <= '0;
    end else begin
      sampled_proportional <= proportional;
      sampled_turns <= turns;
      sampled_frequency <= frequency;
      step <= sampled_proportional - {sampled_turns, 22'd0} + sampled_frequency;
    end
  end

  // phase advance and symbol count since the last marker
  logic signed [SUM_BITS-1:0] span_sum;
  logic [COUNT_BITS-1:0]      span_count;
  logic signed [SUM_BITS-1:0] step_extended;

  assign step_extended = SUM_BITS'(signed'(step));
  assign start = update & marker & (span_count != '0);

  always_ff @(posedge step_clk) begin
    if (reset) begin
      span_sum <= '0;
      span_count <= '0;
    end else if (marker) begin
      span_sum <= step_extended;
      span_count <= COUNT_BITS'(1);
    end else begin
      span_sum <= span_sum + step_extended;
      span_count <= span_count + COUNT_BITS'(1);
    end
  end

  // restoring division of the advance's magnitude by the count, one quotient bit a cycle
  logic [SUM_BITS-1:0]      magnitude;
  logic                     negative;
  logic [COUNT_BITS-1:0]    divisor;
  logic [COUNT_BITS-1:0]    remainder;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [COUNT_BITS:0]      shifted;
  logic [COUNT_BITS:0]      difference;
  logic                     fits;

  assign magnitude = span_sum[SUM_BITS-1] ? -span_sum : span_sum;
  assign shifted = {remainder, quotient[QUOTIENT_BITS-1]};
  assign difference = shifted - {1'b0, divisor};
  assign fits = shifted >= {1'b0, divisor};

  always_ff @(posedge divider_clk) begin
    if (reset) begin
      division_count <= '0;
    end else if (start) begin
      division_count <= 5'(QUOTIENT_BITS + 1);
    end else begin
      division_count <= division_count - 5'd1;
    end
  end

  always_ff @(posedge divider_clk) begin
    if (start) begin
      negative <= span_sum[SUM_BITS-1];
      divisor <= span_count;
      remainder <= magnitude[SUM_BITS-1:QUOTIENT_BITS];
      quotient <= magnitude[QUOTIENT_BITS-1:0];
    end else if (division_count != 5'd1) begin
      remainder <= fits ? difference[COUNT_BITS-1:0] : shifted[COUNT_BITS-1:0];
      quotient <= {quotient[QUOTIENT_BITS-2:0], fits};
    end
  end

  always_ff @(posedge result_clk) begin
    if (reset) begin
      measured <= '0;
    end else begin
      measured <= negative ? -quotient : quotient;
    end
  end

endmodule
