module demod_phase_detector
  import flatfish_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               flow,
  input  logic signed [11:0] z_i,
  input  logic signed [11:0] z_q,
  input  logic [1:0]         next_rot,
  input  logic               next_valid,
  input  logic               next_data,
  input  logic               next_marker,
  input  logic [2:0]         next_modulation,
  output logic [1:0][15:0]   product,
  output logic               product_valid,
  output logic               product_data
);

  `include "demod_tables.svh"

  localparam int SLOTS = 64;
  localparam int COPIES = 32;

  typedef struct packed {
    logic [8:0] distance;
    logic [5:0] label;
  } candidate_t;

  localparam int CANDIDATE_BITS = 15;

  // every stage moves with the flow, and the valid tags mark the stages that hold a symbol
  logic stage_enable;
  logic offset_clk;
  logic pair_clk;
  logic quad_clk;
  logic point_clk;

  assign stage_enable = flow | reset;

  clock_gate u_offset_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  clock_gate u_quad_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(quad_clk)
  );

  clock_gate u_point_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(point_clk)
  );

  // rotation copies, one for every two slots
  logic                   select_clk;
  logic [COPIES-1:0][1:0] rot_copy;
  logic [1:0]             rot;
  logic [2:0]             modulation;
  logic                   valid;
  logic                   data;

  clock_gate u_select_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    rot_copy <= {COPIES{next_rot}};
    modulation <= next_modulation;
    if (reset) begin
      valid <= 1'b0;
      data <= 1'b0;
    end else begin
      valid <= next_valid;
      data <= next_data;
    end
  end

  assign rot = rot_copy[0];

  // points of the current modulation, reloaded as a marked symbol enters, which is safe because
  // a marked symbol opens a header and no data symbol meets the points of another modulation
  logic                         points_clk;
  logic signed [SLOTS-1:0][7:0] slot_re;
  logic signed [SLOTS-1:0][7:0] slot_im;
  logic [SLOTS-1:0]             slot_present;

  clock_gate u_points_gate (
    .clk(clk),
    .enable(reset | (flow & next_marker)),
    .test_enable(scan_en),
    .gated_clk(points_clk)
  );

  always_ff @(posedge points_clk) begin
    for (int m = 0; m < SLOTS; m++) begin
      if (reset) begin
        slot_re[m] <= point_re(MOD_QPSK, 6'(m));
        slot_im[m] <= point_im(MOD_QPSK, 6'(m));
        slot_present[m] <= m < 4;
      end else begin
        slot_re[m] <= point_re(next_modulation, 6'(m));
        slot_im[m] <= point_im(next_modulation, 6'(m));
        slot_present[m] <= 7'(m) < (7'd4 << next_modulation);
      end
    end
  end

  // exact decision grid t = u >>> 4 for the cross product, where -(-2048) saturates to 2047
  function automatic logic signed [7:0] grid_value(input logic signed [11:0] source, input logic negate);
    logic signed [7:0] plain;
    plain = 8'(source >>> 4);
    if (!negate) begin
      return plain;
    end
    if (source == -12'sd2048) begin
      return 8'sd127;
    end
    return ~plain + 8'(source[3:0] == 4'd0);
  endfunction

  // the rotation is removed on the point side, since a component of u taken negated from z has
  // t = ~(z >>> 4) + (z % 16 == 0), so its distance to P is |(z >>> 4) + P + (z % 16 != 0)|,
  // and where the exact grid saturates to 127 every distance grows by one and the decision stays
  logic signed [7:0] coarse_i;
  logic signed [7:0] coarse_q;
  logic              round_i;
  logic              round_q;

  assign coarse_i = z_i[11:4];
  assign coarse_q = z_q[11:4];
  assign round_i = z_i[3:0] != 4'd0;
  assign round_q = z_q[3:0] != 4'd0;

  // |x + r| is (x ^ s) + (r ^ s) with s the sign of x, which keeps the late round bit out of
  // the carry chain, where A - P is A + ~P + 1 and a negated component gives A + P + round
  typedef struct packed {
    logic       carry;
    logic [7:0] magnitude;
  } offset_t;

  localparam offset_t NO_POINT = '{carry: 1'b0, magnitude: 8'hFF};

  function automatic offset_t offset(
    input logic signed [7:0] coarse,
    input logic signed [7:0] point,
    input logic              negate,
    input logic              round
  );
    logic signed [7:0] operand;
    logic signed [8:0] sum;
    logic              sign;
    offset_t           result;
    operand = negate ? point : ~point;
    sum = 9'(coarse) + 9'(operand);
    sign = sum[8];
    result.carry = sign ^ (negate ? round : 1'b1);
    result.magnitude = sum[7:0] ^ {8{sign}};
    return result;
  endfunction

  offset_t [SLOTS-1:0] offset_i;
  offset_t [SLOTS-1:0] offset_q;

  for (genvar m = 0; m < SLOTS; m++) begin : g_slot
    logic [1:0] slot_rot;

    assign slot_rot = rot_copy[m * COPIES / SLOTS];
    assign offset_i[m] = slot_present[m] ? offset(coarse_i, slot_rot[0] ? slot_im[m] : slot_re[m], slot_rot[1] ^ slot_rot[0], round_i) : NO_POINT;
    assign offset_q[m] = slot_present[m] ? offset(coarse_q, slot_rot[0] ? slot_re[m] : slot_im[m], slot_rot[1], round_q) : NO_POINT;
  end

  offset_t [SLOTS-1:0]   offset_i_q1;
  offset_t [SLOTS-1:0]   offset_q_q1;
  logic signed [7:0]     grid_i_q1;
  logic signed [7:0]     grid_q_q1;
  logic [2:0]            modulation_q1;
  logic                  valid_q1;
  logic                  data_q1;

  always_ff @(posedge offset_clk) begin
    offset_i_q1 <= offset_i;
    offset_q_q1 <= offset_q;
    grid_i_q1 <= grid_value(rot[0] ? z_q : z_i, rot[1]);
    grid_q_q1 <= grid_value(rot[0] ? z_i : z_q, rot[1] ^ rot[0]);
    modulation_q1 <= modulation;
    if (reset) begin
      valid_q1 <= 1'b0;
      data_q1 <= 1'b0;
    end else begin
      valid_q1 <= valid;
      data_q1 <= data;
    end
  end

  // nearest of a group, the lowest label on a tie, so entry i wins when it is strictly nearer
  // than every entry before it and no entry after it is strictly nearer
  function automatic logic [3:0] nearest_of_four(input candidate_t [3:0] group);
    logic [3:0] pick;
    for (int i = 0; i < 4; i++) begin
      pick[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          pick[i] = pick[i] & (group[i].distance < group[j].distance);
        end
        if (j > i) begin
          pick[i] = pick[i] & ~(group[j].distance < group[i].distance);
        end
      end
    end
    return pick;
  endfunction

  function automatic logic [7:0] nearest_of_eight(input candidate_t [7:0] group);
    logic [7:0] pick;
    for (int i = 0; i < 8; i++) begin
      pick[i] = 1'b1;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          pick[i] = pick[i] & (group[i].distance < group[j].distance);
        end
        if (j > i) begin
          pick[i] = pick[i] & ~(group[j].distance < group[i].distance);
        end
      end
    end
    return pick;
  endfunction

  // L1 distances and the nearer of each pair, 64 points to 32
  candidate_t [SLOTS-1:0]   slot_candidate;
  candidate_t [SLOTS/2-1:0] pair_winner;

  for (genvar m = 0; m < SLOTS; m++) begin : g_candidate
    assign slot_candidate[m].distance = 9'(offset_i_q1[m].magnitude) + 9'(offset_q_q1[m].magnitude) + 9'(offset_i_q1[m].carry) + 9'(offset_q_q1[m].carry);
    assign slot_candidate[m].label = 6'(m);
  end

  for (genvar g = 0; g < SLOTS / 2; g++) begin : g_pair
    logic later;

    assign later = slot_candidate[2*g+1].distance < slot_candidate[2*g].distance;
    assign pair_winner[g] = later ? slot_candidate[2*g+1] : slot_candidate[2*g];
  end

  candidate_t [SLOTS/2-1:0] pair_winner_q2;
  logic signed [7:0]        grid_i_q2;
  logic signed [7:0]        grid_q_q2;
  logic [2:0]               modulation_q2;
  logic                     valid_q2;
  logic                     data_q2;

  always_ff @(posedge pair_clk) begin
    pair_winner_q2 <= pair_winner;
    grid_i_q2 <= grid_i_q1;
    grid_q_q2 <= grid_q_q1;
    modulation_q2 <= modulation_q1;
    if (reset) begin
      valid_q2 <= 1'b0;
      data_q2 <= 1'b0;
    end else begin
      valid_q2 <= valid_q1;
      data_q2 <= data_q1;
    end
  end

  // nearest of four, 32 to 8
  candidate_t [SLOTS/8-1:0] quad_winner;

  for (genvar g = 0; g < SLOTS / 8; g++) begin : g_quad
    logic [3:0] pick;

    assign pick = nearest_of_four(pair_winner_q2[4*g +: 4]);

    always_comb begin
      quad_winner[g] = '0;
      for (int k = 0; k < 4; k++) begin
        quad_winner[g] = quad_winner[g] | (pair_winner_q2[4*g+k] & {CANDIDATE_BITS{pick[k]}});
      end
    end
  end

  candidate_t [SLOTS/8-1:0] quad_winner_q3;
  logic signed [7:0]        grid_i_q3;
  logic signed [7:0]        grid_q_q3;
  logic [2:0]               modulation_q3;
  logic                     valid_q3;
  logic                     data_q3;

  always_ff @(posedge quad_clk) begin
    quad_winner_q3 <= quad_winner;
    grid_i_q3 <= grid_i_q2;
    grid_q_q3 <= grid_q_q2;
    modulation_q3 <= modulation_q2;
    if (reset) begin
      valid_q3 <= 1'b0;
      data_q3 <= 1'b0;
    end else begin
      valid_q3 <= valid_q2;
      data_q3 <= data_q2;
    end
  end

  // nearest of the last eight and the decided point, the origin for symbols other than data
  logic [7:0] final_pick;
  logic [5:0] decision;
  logic [7:0] decided_re;
  logic [7:0] decided_im;

  assign final_pick = nearest_of_eight(quad_winner_q3);

  always_comb begin
    decision = '0;
    for (int k = 0; k < 8; k++) begin
      decision = decision | (quad_winner_q3[k].label & {6{final_pick[k]}});
    end
  end

  assign decided_re = data_q3 ? point_re(modulation_q3, decision) : 8'd0;
  assign decided_im = data_q3 ? point_im(modulation_q3, decision) : 8'd0;

  logic [7:0]        decided_re_q4;
  logic [7:0]        decided_im_q4;
  logic signed [7:0] grid_i_q4;
  logic signed [7:0] grid_q_q4;
  logic              valid_q4;
  logic              data_q4;

  always_ff @(posedge point_clk) begin
    decided_re_q4 <= decided_re;
    decided_im_q4 <= decided_im;
    grid_i_q4 <= grid_i_q3;
    grid_q_q4 <= grid_q_q3;
    if (reset) begin
      valid_q4 <= 1'b0;
      data_q4 <= 1'b0;
    end else begin
      valid_q4 <= valid_q3;
      data_q4 <= data_q3;
    end
  end

  // booth coding of the decided point
  typedef struct packed {
    logic [3:0] negative;
    logic [3:0] two;
    logic [3:0] one;
  } booth_t;

  function automatic booth_t booth_encode(input logic [7:0] value, input logic invert);
    logic [8:0] padded;
    booth_t code;
    padded = {value, 1'b0};
    for (int k = 0; k < 4; k++) begin
      code.one[k] = padded[2*k+1] ^ padded[2*k];
      code.two[k] = (padded[2*k+2] & ~padded[2*k+1] & ~padded[2*k]) | (~padded[2*k+2] & padded[2*k+1] & padded[2*k]);
      code.negative[k] = padded[2*k+2] ^ invert;
    end
    return code;
  endfunction

  booth_t re_code;
  booth_t im_code;

  assign re_code = booth_encode(decided_re_q4, 1'b0);
  assign im_code = booth_encode(decided_im_q4, 1'b1);

  // cross product ti * Pr - tr * Pi in carry-save form, registered in the error queue
  localparam int WIDTH = 16;
  localparam int ROWS = 11;
  localparam logic [WIDTH-1:0] ROW_OFFSETS = WIDTH'(2 * 256 * 85);

  function automatic logic [WIDTH-1:0] booth_row(input booth_t code, input logic [7:0] sample, input int digit);
    logic [8:0] selected;
    logic [8:0] field;
    if (code.one[digit]) begin
      selected = {sample[7], sample};
    end else if (code.two[digit]) begin
      selected = {sample, 1'b0};
    end else begin
      selected = '0;
    end
    field = selected ^ {9{code.negative[digit]}};
    return WIDTH'({~field[8], field[7:0]}) << (2 * digit);
  endfunction

  function automatic logic [WIDTH-1:0] booth_correction(input logic [3:0] negative);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int k = 0; k < 4; k++) begin
      row[2*k] = negative[k];
    end
    return row;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] product_rows;

  for (genvar k = 0; k < 4; k++) begin : g_product
    assign product_rows[k] = booth_row(re_code, grid_q_q4, k);
    assign product_rows[4+k] = booth_row(im_code, grid_i_q4, k);
  end

  assign product_rows[8] = booth_correction(re_code.negative);
  assign product_rows[9] = booth_correction(im_code.negative);
  assign product_rows[10] = -ROW_OFFSETS;

  demod_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_product_tree (
    .rows(product_rows),
    .reduced(product)
  );

  assign product_valid = valid_q4;
  assign product_data = data_q4;

endmodule
