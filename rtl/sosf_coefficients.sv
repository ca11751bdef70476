module sosf_coefficients
  import flatfish_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [17:0]             active_seed,
  input  logic [17:0]             pending_seed,
  input  logic [7:0]              active_index,
  input  logic [7:0]              pending_index,
  input  logic                    use_pending,

  output logic [2*SOSF_LEN-1:0]   expect_negative,
  output logic                    restart
);

  localparam int PAIRS = SOSF_LEN / 2;

  function automatic logic [1:0] gold_rotation(input logic [17:0] x, input logic [17:0] y);
    logic z;
    logic zq;
    z = x[0] ^ y[0];
    zq = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11]
       ^ y[12] ^ y[13] ^ y[14] ^ y[15];
    return {zq, z};
  endfunction

  function automatic logic [17:0] step_x(input logic [17:0] x);
    return {x[0] ^ x[7], x[17:1]};
  endfunction

  function automatic logic [17:0] step_y(input logic [17:0] y);
    return {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]};
  endfunction

  logic [17:0] target_seed;
  logic [17:0] computed_seed;
  logic [7:0]  target_index;
  logic [7:0]  computed_index;
  logic        computed_valid;
  logic        busy;
  logic [7:0]  pair_count;
  logic [17:0] gold_x;
  logic [17:0] gold_y;

  assign target_seed = use_pending ? pending_seed : active_seed;
  assign target_index = use_pending ? pending_index : active_index;
  assign restart = ~computed_valid | (target_seed != computed_seed) | (target_index != computed_index);

  // two coefficients a cycle
  logic [17:0] gold_x_next;
  logic [17:0] gold_y_next;
  logic [17:0] gold_x_last;
  logic [17:0] gold_y_last;
  logic [1:0]  even_coefficient;
  logic [1:0]  odd_coefficient;

  always_comb begin
    gold_x_next = step_x(gold_x);
    gold_y_next = step_y(gold_y);
    gold_x_last = step_x(gold_x_next);
    gold_y_last = step_y(gold_y_next);
    even_coefficient = {sosf_negative(computed_index, {pair_count, 1'b0}), 1'b0}
                     + gold_rotation(gold_x, gold_y);
    odd_coefficient = {sosf_negative(computed_index, {pair_count, 1'b1}), 1'b0}
                    + gold_rotation(gold_x_next, gold_y_next);
  end

  // generator
  logic generator_clk;

  clock_gate u_generator_gate (
    .clk(clk),
    .enable(restart | busy | reset),
    .test_enable(scan_en),
    .gated_clk(generator_clk)
  );

  always_ff @(posedge generator_clk) begin
    if (reset) begin
      computed_valid <= 1'b0;
      busy <= 1'b0;
      pair_count <= 8'd0;
    end else if (restart) begin
      computed_valid <= 1'b1;
      busy <= 1'b1;
      pair_count <= 8'd0;
    end else begin
      busy <= (pair_count != 8'(PAIRS - 1));
      pair_count <= pair_count + 8'd1;
    end
  end

  always_ff @(posedge generator_clk) begin
    if (restart) begin
      computed_seed <= target_seed;
      computed_index <= target_index;
      gold_x <= target_seed;
      gold_y <= 18'h3FFFF;
    end else begin
      gold_x <= gold_x_last;
      gold_y <= gold_y_last;
    end
  end

  // expected signs of c_k, bit 2k negative in-phase and bit 2k+1 negative quadrature, filled from the top
  // so that k = 0 ends in the lowest bits
  logic store_clk;

  clock_gate u_store_gate (
    .clk(clk),
    .enable(busy & ~restart),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    expect_negative <= {odd_coefficient[1], ^odd_coefficient, even_coefficient[1], ^even_coefficient,
                        expect_negative[2*SOSF_LEN-1:4]};
  end

endmodule
