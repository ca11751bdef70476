module demod_carrier_loop
  import flatfish_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               flow,
  input  logic signed [11:0] y_i,
  input  logic signed [11:0] y_q,
  input  logic               y_valid,
  input  logic               y_sof,
  input  logic [1:0]         y_kind,
  input  logic [1:0]         y_rot,
  input  logic [2:0]         pending_modulation,
  input  logic [3:0]         pending_llr_shift,
  input  logic [3:0]         pending_kp_shift,
  input  logic [4:0]         pending_ki_shift,
  input  logic               pending_ambig_en,
  output logic               u_strobe,
  output logic signed [11:0] u_i,
  output logic signed [11:0] u_q,
  output logic               u_valid,
  output logic               u_sof,
  output logic               u_data,
  output logic [2:0]         u_modulation,
  output logic [3:0]         u_llr_shift,
  output logic [23:0]        stat_freq
);

  typedef struct packed {
    logic       valid;
    logic       sof;
    logic [1:0] kind;
    logic [1:0] rot;
  } tag_t;

  logic stage_enable;
  logic nco_update;
  logic nco_clk;
  logic rotator_clk;
  logic tag_clk;
  logic removal_clk;
  logic feedback_clk;
  logic loop_marker_clk;
  logic held_settings_clk;

  logic y_marker;
  logic rounding_marker;

  assign stage_enable = flow | reset;

  // arrival at the derotator input, which steps the nco and loop filter
  assign nco_update = flow & y_valid;

  clock_gate u_nco_gate (
    .clk(clk),
    .enable(nco_update | reset),
    .test_enable(scan_en),
    .gated_clk(nco_clk)
  );

  clock_gate u_rotator_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(rotator_clk)
  );

  clock_gate u_tag_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  clock_gate u_removal_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(removal_clk)
  );

  clock_gate u_feedback_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(feedback_clk)
  );

  clock_gate u_loop_marker_gate (
    .clk(clk),
    .enable(reset | (flow & y_marker)),
    .test_enable(scan_en),
    .gated_clk(loop_marker_clk)
  );

  clock_gate u_held_settings_gate (
    .clk(clk),
    .enable(reset | (flow & rounding_marker)),
    .test_enable(scan_en),
    .gated_clk(held_settings_clk)
  );

  // loop settings of the symbol at the derotator input
  logic [3:0] loop_kp_shift;
  logic [4:0] loop_ki_shift;
  logic [3:0] kp_shift;
  logic [4:0] ki_shift;

  assign y_marker = y_valid & y_sof;
  assign kp_shift = y_marker ? pending_kp_shift : loop_kp_shift;
  assign ki_shift = y_marker ? pending_ki_shift : loop_ki_shift;

  // nco
  // phase_sum holds theta + f, from which the next theta follows, so theta is never stored
  logic [23:0] phase_sum;
  logic [23:0] frequency;
  logic [23:0] proportional;
  logic [23:0] integral;
  logic [23:0] theta;
  logic [23:0] next_frequency;

  assign theta = phase_sum + proportional;
  assign next_frequency = frequency + integral;

  // one sum of four terms, so that it builds as one carry-save tree
  logic [23:0] next_phase_sum;

  assign next_phase_sum = phase_sum + proportional + frequency + integral;

  always_ff @(posedge nco_clk) begin
    if (reset) begin
      phase_sum <= '0;
      frequency <= '0;
    end else begin
      phase_sum <= next_phase_sum;
      frequency <= next_frequency;
    end
  end

  always_ff @(posedge loop_marker_clk) begin
    if (reset) begin
      loop_kp_shift <= 4'd6;
      loop_ki_shift <= 5'd12;
    end else begin
      loop_kp_shift <= pending_kp_shift;
      loop_ki_shift <= pending_ki_shift;
    end
  end

  // derotation, with the symbol tags alongside
  logic signed [11:0] z_i;
  logic signed [11:0] z_q;
  tag_t [2:0]         stage_tag;

  derotator u_derotator (
    .clk(rotator_clk),
    .advance(1'b1),
    .in_i(y_i),
    .in_q(y_q),
    .phase(theta),
    .out_i(z_i),
    .out_q(z_q)
  );

  always_ff @(posedge tag_clk) begin
    stage_tag[0].kind <= y_kind;
    stage_tag[0].rot <= y_rot;
    for (int s = 1; s < 3; s++) begin
      stage_tag[s].kind <= stage_tag[s-1].kind;
      stage_tag[s].rot <= stage_tag[s-1].rot;
    end
    if (reset) begin
      for (int s = 0; s < 3; s++) begin
        stage_tag[s].valid <= 1'b0;
        stage_tag[s].sof <= 1'b0;
      end
    end else begin
      stage_tag[0].valid <= y_valid;
      stage_tag[0].sof <= y_sof;
      for (int s = 1; s < 3; s++) begin
        stage_tag[s].valid <= stage_tag[s-1].valid;
        stage_tag[s].sof <= stage_tag[s-1].sof;
      end
    end
  end

  // settings of the symbol in the rounding stage of the derotator, registered alongside it
  tag_t       derotated_tag;
  tag_t       rounding_tag;
  logic [2:0] held_modulation;
  logic [3:0] held_llr_shift;
  logic       held_ambig_en;
  logic [2:0] rounding_modulation;
  logic [3:0] rounding_llr_shift;
  logic       rounding_ambig_en;
  logic [2:0] derotated_modulation;
  logic [3:0] derotated_llr_shift;
  logic       derotated_ambig_en;

  assign derotated_tag = stage_tag[2];
  assign rounding_tag = stage_tag[1];
  assign rounding_marker = rounding_tag.valid & rounding_tag.sof;
  assign rounding_modulation = rounding_marker ? pending_modulation : held_modulation;
  assign rounding_llr_shift = rounding_marker ? pending_llr_shift : held_llr_shift;
  assign rounding_ambig_en = rounding_marker ? pending_ambig_en : held_ambig_en;

  always_ff @(posedge tag_clk) begin
    derotated_modulation <= rounding_modulation;
    derotated_llr_shift <= rounding_llr_shift;
    derotated_ambig_en <= rounding_ambig_en;
  end

  always_ff @(posedge held_settings_clk) begin
    if (reset) begin
      held_modulation <= MOD_QPSK;
      held_llr_shift <= 4'd4;
      held_ambig_en <= 1'b1;
    end else begin
      held_modulation <= pending_modulation;
      held_llr_shift <= pending_llr_shift;
      held_ambig_en <= pending_ambig_en;
    end
  end

  // rotation removal with saturating negation
  function automatic logic signed [11:0] negate_saturated(input logic signed [11:0] value);
    if (value == -12'sd2048) begin
      return 12'sd2047;
    end
    return -value;
  endfunction

  logic signed [11:0] source_i;
  logic signed [11:0] source_q;

  assign source_i = derotated_tag.rot[0] ? z_q : z_i;
  assign source_q = derotated_tag.rot[0] ? z_i : z_q;

  logic u_sosf;
  logic u_ambig_en;

  always_ff @(posedge removal_clk) begin
    u_i <= derotated_tag.rot[1] ? negate_saturated(source_i) : source_i;
    u_q <= (derotated_tag.rot[1] ^ derotated_tag.rot[0]) ? negate_saturated(source_q) : source_q;
    u_modulation <= derotated_modulation;
    u_llr_shift <= derotated_llr_shift;
    u_ambig_en <= derotated_ambig_en;
    u_sosf <= derotated_tag.kind == KIND_SOSF;
    u_data <= derotated_tag.kind == KIND_DATA;
    if (reset) begin
      u_valid <= 1'b0;
      u_sof <= 1'b0;
    end else begin
      u_valid <= derotated_tag.valid;
      u_sof <= derotated_tag.sof;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      u_strobe <= 1'b0;
    end else begin
      u_strobe <= flow;
    end
  end

  // decision-directed error
  logic [1:0][15:0] product;
  logic             product_valid;
  logic             product_data;

  demod_phase_detector u_phase_detector (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .flow(flow),
    .z_i(z_i),
    .z_q(z_q),
    .next_rot(rounding_tag.rot),
    .next_valid(rounding_tag.valid),
    .next_data(rounding_tag.valid & (rounding_tag.kind == KIND_DATA)),
    .next_marker(rounding_marker),
    .next_modulation(rounding_modulation),
    .product(product),
    .product_valid(product_valid),
    .product_data(product_data)
  );

  // quarter-turn correction, delayed to meet the product
  logic [1:0]       turns;
  logic [1:0][1:0]  turns_delay;
  logic [1:0]       applied_turns;

  demod_ambiguity u_ambiguity (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .flow(flow),
    .u_i(u_i),
    .u_q(u_q),
    .valid(u_valid),
    .sof(u_sof),
    .sosf(u_sosf),
    .ambig_en(u_ambig_en),
    .turns(turns)
  );

  always_ff @(posedge feedback_clk) begin
    if (reset) begin
      turns_delay <= '0;
    end else begin
      turns_delay <= {turns_delay[0], turns};
    end
  end

  // errors in symbol order, so that the update after symbol n takes the error of symbol n - 8
  // whatever the gaps in the stream
  logic signed [15:0] error;
  logic               error_valid;
  logic [1:0]         error_turns;

  demod_error_queue u_error_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .flow(flow),
    .arrival(nco_update),
    .product(product),
    .product_valid(product_valid),
    .product_data(product_data),
    .product_turns(turns_delay[1]),
    .error(error),
    .error_valid(error_valid),
    .turns(error_turns)
  );

  // the error of symbol n - 8 enters the update after symbol n, so it is scaled with the
  // settings of symbol n, which is at the derotator input, and the quarter turns join the
  // proportional term here to spare the phase adder an operand
  logic signed [23:0] scaled_error;
  logic signed [23:0] proportional_error;

  assign scaled_error = {error[15], error, 7'd0};
  assign proportional_error = error_valid ? 24'(scaled_error >>> kp_shift) : '0;

  always_ff @(posedge nco_clk) begin
    if (reset) begin
      applied_turns <= '0;
      proportional <= '0;
      integral <= '0;
    end else begin
      applied_turns <= error_turns;
      proportional <= proportional_error + {error_turns, 22'd0};
      integral <= error_valid ? 24'(scaled_error >>> ki_shift) : '0;
    end
  end

  // frequency over the span between markers, for stat_freq
  demod_frequency u_frequency (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .update(nco_update),
    .marker(y_marker),
    .proportional(proportional),
    .turns(applied_turns),
    .frequency(frequency),
    .measured(stat_freq)
  );

endmodule
