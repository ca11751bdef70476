module demod_demapper
  import flatfish_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               take,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic               in_first,
  input  logic [2:0]         in_modulation,
  input  logic [3:0]         in_llr_shift,
  output logic               word_valid,
  output logic [35:0]        word_data,
  output logic [2:0]         word_bits,
  output logic               word_sof
);

  `include "demod_tables.svh"

  localparam int MODULATIONS = 5;
  localparam int SLOTS = 64;
  localparam int LABEL_BITS = 6;
  localparam int STAGES = 8;

  // the metric is the squared distance less |t|^2, which is the same for every point,
  // so it reads |P|^2 - 2 (tr Pr + ti Pi)
  typedef logic signed [16:0] metric_t;
  localparam metric_t NO_POINT = 17'sd65535;

  typedef struct packed {
    logic [2:0] modulation;
    logic [3:0] llr_shift;
    logic       first;
  } control_t;

  function automatic metric_t smaller(input metric_t a, input metric_t b);
    return (b < a) ? b : a;
  endfunction

  // stage valid bits, and one clock gate per stage for the data
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_clk;
  control_t          control [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic     load;
    control_t carried;
    control_t held;

    if (s == 0) begin : g_first
      assign load = take;
      assign carried.modulation = in_modulation;
      assign carried.llr_shift = in_llr_shift;
      assign carried.first = in_first;
    end else begin : g_later
      assign load = valid[s-1];
      assign carried = control[s-1];
    end

    clock_gate u_stage_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(stage_clk[s])
    );

    always_ff @(posedge stage_clk[s]) begin
      held <= carried;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[s] <= 1'b0;
      end else begin
        valid[s] <= load;
      end
    end

    assign control[s] = held;
  end

  // stage 0: decision grid t = u >>> 4, copied for fan-out
  localparam int COPIES = 4;

  logic signed [7:0] grid_i [COPIES];
  logic signed [7:0] grid_q [COPIES];

  always_ff @(posedge stage_clk[0]) begin
    for (int c = 0; c < COPIES; c++) begin
      grid_i[c] <= 8'(in_i >>> 4);
      grid_q[c] <= 8'(in_q >>> 4);
    end
  end

  // stage 1: t times every coordinate magnitude
  localparam int MAGNITUDES = magnitude_count();

  logic signed [15:0] i_multiple [MAGNITUDES];
  logic signed [15:0] q_multiple [MAGNITUDES];

  for (genvar k = 0; k < MAGNITUDES; k++) begin : g_multiple
    localparam logic signed [15:0] VALUE = 16'(magnitude_value(k));

    if (VALUE == 16'sd0) begin : g_zero
      assign i_multiple[k] = '0;
      assign q_multiple[k] = '0;
    end else begin : g_product
      logic signed [15:0] ti;
      logic signed [15:0] tq;
      logic signed [15:0] i_product;
      logic signed [15:0] q_product;

      assign ti = 16'(grid_i[k * COPIES / MAGNITUDES]);
      assign tq = 16'(grid_q[k * COPIES / MAGNITUDES]);

      always_ff @(posedge stage_clk[1]) begin
        i_product <= ti * VALUE;
        q_product <= tq * VALUE;
      end

      assign i_multiple[k] = i_product;
      assign q_multiple[k] = q_product;
    end
  end

  // stage 2: projections of t on the first point of every quarter-turn group, and stage 3:
  // the metric of every point, placed by label
  metric_t point_metric [MODULATIONS][SLOTS];
  metric_t slot_metric [SLOTS];

  for (genvar m = 0; m < MODULATIONS; m++) begin : g_points
    for (genvar g = 0; g < group_count(m); g++) begin : g_group
      localparam int RE = magnitude_index(group_re(m, g));
      localparam int IM = magnitude_index(group_im(m, g));
      localparam metric_t ENERGY = 17'(group_re(m, g) * group_re(m, g) + group_im(m, g) * group_im(m, g));
      logic signed [15:0] along;
      logic signed [15:0] across;
      metric_t            twice_along;
      metric_t            twice_across;

      always_ff @(posedge stage_clk[2]) begin
        along <= i_multiple[RE] + q_multiple[IM];
        across <= q_multiple[RE] - i_multiple[IM];
      end

      assign twice_along = {along, 1'b0};
      assign twice_across = {across, 1'b0};
      assign point_metric[m][group_label(m, g, 0)] = ENERGY - twice_along;
      assign point_metric[m][group_label(m, g, 1)] = ENERGY - twice_across;
      assign point_metric[m][group_label(m, g, 2)] = ENERGY + twice_along;
      assign point_metric[m][group_label(m, g, 3)] = ENERGY + twice_across;
    end

    for (genvar slot = 4 << m; slot < SLOTS; slot++) begin : g_absent
      assign point_metric[m][slot] = NO_POINT;
    end
  end

  // one-hot modulation copies, one for every four slots
  localparam int SELECT_COPIES = 16;

  logic [MODULATIONS-1:0] select_copy [SELECT_COPIES];

  always_ff @(posedge stage_clk[2]) begin
    for (int c = 0; c < SELECT_COPIES; c++) begin
      for (int m = 0; m < MODULATIONS; m++) begin
        select_copy[c][m] <= control[1].modulation == 3'(m);
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [MODULATIONS-1:0] select;
    metric_t                chosen;

    assign select = select_copy[slot * SELECT_COPIES / SLOTS];

    always_comb begin
      chosen = '0;
      for (int m = 0; m < MODULATIONS; m++) begin
        chosen = chosen | (point_metric[m][slot] & {17{select[m]}});
      end
    end

    always_ff @(posedge stage_clk[3]) begin
      slot_metric[slot] <= chosen;
    end
  end

  // stages 4 to 6: per label bit, the least metric among labels with the bit at 0 and at 1,
  // shared between bits, where block j of level k covers labels j * 2^k to j * 2^k + 2^k - 1
  for (genvar k = 1; k < LABEL_BITS; k++) begin : g_level
    localparam int BLOCKS = SLOTS >> k;
    metric_t least [BLOCKS];
    metric_t split [BLOCKS][k][2];
    metric_t least_next [BLOCKS];
    metric_t split_next [BLOCKS][k][2];

    for (genvar j = 0; j < BLOCKS; j++) begin : g_block
      if (k == 1) begin : g_pair
        assign split_next[j][0][0] = slot_metric[2*j];
        assign split_next[j][0][1] = slot_metric[2*j+1];
        assign least_next[j] = smaller(slot_metric[2*j], slot_metric[2*j+1]);
      end else begin : g_merge
        for (genvar i = 0; i < k - 1; i++) begin : g_bit
          for (genvar b = 0; b < 2; b++) begin : g_value
            assign split_next[j][i][b] = smaller(g_level[k-1].split[2*j][i][b], g_level[k-1].split[2*j+1][i][b]);
          end
        end
        assign split_next[j][k-1][0] = g_level[k-1].least[2*j];
        assign split_next[j][k-1][1] = g_level[k-1].least[2*j+1];
        assign least_next[j] = smaller(g_level[k-1].least[2*j], g_level[k-1].least[2*j+1]);
      end
    end

    if (k % 2 == 0) begin : g_register
      always_ff @(posedge stage_clk[3 + k / 2]) begin
        least <= least_next;
        split <= split_next;
      end
    end else begin : g_wire
      assign least = least_next;
      assign split = split_next;
    end
  end

  metric_t split_final [LABEL_BITS][2];

  for (genvar i = 0; i < LABEL_BITS - 1; i++) begin : g_final_bit
    for (genvar b = 0; b < 2; b++) begin : g_value
      always_ff @(posedge stage_clk[6]) begin
        split_final[i][b] <= smaller(g_level[LABEL_BITS-1].split[0][i][b], g_level[LABEL_BITS-1].split[1][i][b]);
      end
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    split_final[LABEL_BITS-1][0] <= g_level[LABEL_BITS-1].least[0];
    split_final[LABEL_BITS-1][1] <= g_level[LABEL_BITS-1].least[1];
  end

  // stage 7: difference of the two least metrics of each label bit
  logic signed [17:0] difference [LABEL_BITS];

  for (genvar i = 0; i < LABEL_BITS; i++) begin : g_difference
    always_ff @(posedge stage_clk[7]) begin
      difference[i] <= 18'(split_final[i][1]) - 18'(split_final[i][0]);
    end
  end

  // LLR of each label bit, then the most significant bit first
  logic signed [5:0] llr [LABEL_BITS];
  logic [2:0]        bits_per_symbol;

  for (genvar i = 0; i < LABEL_BITS; i++) begin : g_llr
    logic signed [17:0] scaled;

    assign scaled = difference[i] >>> control[7].llr_shift;
    assign llr[i] = (scaled > 18'sd31) ? 6'sd31 : ((scaled < -18'sd31) ? -6'sd31 : scaled[5:0]);
  end

  assign bits_per_symbol = control[7].modulation + 3'd2;

  for (genvar k = 0; k < LABEL_BITS; k++) begin : g_field
    logic [5:0] field;

    always_comb begin
      field = '0;
      for (int i = 0; i < LABEL_BITS - k; i++) begin
        if (bits_per_symbol == 3'(i + 1 + k)) begin
          field = llr[i];
        end
      end
    end

    assign word_data[6*k +: 6] = field;
  end

  assign word_valid = valid[7];
  assign word_bits = bits_per_symbol;
  assign word_sof = control[7].first;

endmodule
