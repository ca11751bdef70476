module demod_ambiguity
  import flatfish_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               flow,
  input  logic signed [11:0] u_i,
  input  logic signed [11:0] u_q,
  input  logic               valid,
  input  logic               sof,
  input  logic               sosf,
  input  logic               ambig_en,
  output logic [1:0]         turns
);

  localparam int ACCUMULATOR_BITS = 21;
  localparam logic [8:0] LAST_COUNT = 9'(SOSF_LEN);

  logic stage_enable;
  logic sum_clk;

  assign stage_enable = flow | reset;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  logic signed [ACCUMULATOR_BITS-1:0] sum_i;
  logic signed [ACCUMULATOR_BITS-1:0] sum_q;
  logic signed [ACCUMULATOR_BITS-1:0] next_sum_i;
  logic signed [ACCUMULATOR_BITS-1:0] next_sum_q;
  logic [8:0]                         count;
  logic [8:0]                         next_count;
  logic                               counted;
  logic                               complete;
  logic [1:0]                         quadrant;

  // the count rests at 270 until a marked symbol restarts it, so nothing fires before the first marker
  assign counted = valid & sosf & (sof | (count != LAST_COUNT));
  assign next_sum_i = (sof ? '0 : sum_i) + ACCUMULATOR_BITS'(u_i);
  assign next_sum_q = (sof ? '0 : sum_q) + ACCUMULATOR_BITS'(u_q);
  assign next_count = (sof ? 9'd0 : count) + 9'd1;
  assign complete = counted & (next_count == LAST_COUNT);

  // quadrant of the sum, counted counterclockwise from the first
  assign quadrant = {next_sum_q[ACCUMULATOR_BITS-1], next_sum_i[ACCUMULATOR_BITS-1] ^ next_sum_q[ACCUMULATOR_BITS-1]};

  always_ff @(posedge sum_clk) begin
    if (counted) begin
      sum_i <= next_sum_i;
      sum_q <= next_sum_q;
    end
    if (reset) begin
      count <= LAST_COUNT;
      turns <= 2'd0;
    end else begin
      if (counted) begin
        count <= next_count;
      end
      turns <= (complete & ambig_en) ? quadrant : 2'd0;
    end
  end

endmodule
