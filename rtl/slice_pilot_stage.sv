module slice_pilot_stage
  import flatfish_pkg::*;
#(
  parameter int GROUPS = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  slice_index,
  input  logic        pilot_valid,
  input  logic [11:0] pilot_i,
  input  logic [11:0] pilot_q,
  input  logic [1:0]  pilot_rot,
  input  logic [6:0]  pilot_chip,
  input  logic        pilot_first,
  input  logic [3:0]  pilot_slot,
  output logic [GROUPS-1:0][DELAY_TAPS-1:0]                                 tap_valid,
  output logic [GROUPS-1:0][DELAY_TAPS-1:0][BEAMS_PER_SLICE/GROUPS-1:0]     tap_first,
  output logic [GROUPS-1:0][DELAY_TAPS-1:0][BEAMS_PER_SLICE/GROUPS-1:0]     tap_sign,
  output logic [GROUPS-1:0][DELAY_TAPS-1:0][11:0]                           tap_i,
  output logic [GROUPS-1:0][DELAY_TAPS-1:0][11:0]                           tap_q,
  output logic        field_end,
  output logic        field_first,
  output logic [3:0]  field_slot
);

  localparam int GROUP_BEAMS = BEAMS_PER_SLICE / GROUPS;
  localparam int LAST_CHIP = FIELD_CHIPS + DELAY_TAPS - 2;

  function automatic logic [11:0] negate(input logic [11:0] value);
    return (value == 12'h800) ? 12'h7FF : 12'(-value);
  endfunction

  // rotations of the last chips
  logic                           history_clk;
  logic [DELAY_TAPS-1:1][1:0]     rotation_history;
  logic [DELAY_TAPS-1:0][1:0]     chip_rotation;

  clock_gate u_gate_history (
    .clk(clk),
    .enable(pilot_valid),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    rotation_history[1] <= pilot_rot;
    for (int d = 2; d < DELAY_TAPS; d++) begin
      rotation_history[d] <= rotation_history[d-1];
    end
  end

  assign chip_rotation = {rotation_history, pilot_rot};

  // per-tap derotation, window and chip index
  logic [11:0]                    negated_i;
  logic [11:0]                    negated_q;
  logic [DELAY_TAPS-1:0][11:0]    derotated_i;
  logic [DELAY_TAPS-1:0][11:0]    derotated_q;
  logic [DELAY_TAPS-1:0]          in_window;
  logic [DELAY_TAPS-1:0]          at_first;
  logic [DELAY_TAPS-1:0][5:0]     chip_index;

  assign negated_i = negate(pilot_i);
  assign negated_q = negate(pilot_q);

  for (genvar d = 0; d < DELAY_TAPS; d++) begin : g_tap
    always_comb begin
      case (chip_rotation[d])
        2'd0: begin
          derotated_i[d] = pilot_i;
          derotated_q[d] = pilot_q;
        end
        2'd1: begin
          derotated_i[d] = pilot_q;
          derotated_q[d] = negated_i;
        end
        2'd2: begin
          derotated_i[d] = negated_i;
          derotated_q[d] = negated_q;
        end
        default: begin
          derotated_i[d] = negated_q;
          derotated_q[d] = pilot_i;
        end
      endcase
    end

    // j = k - d lies in the window exactly when the two top bits of the difference are clear
    logic [7:0] difference;

    assign difference = {1'b0, pilot_chip} - 8'(d);
    assign in_window[d] = (difference[7:6] == 2'b00);
    assign at_first[d] = (difference == 8'd0);
    assign chip_index[d] = difference[5:0];
  end

  // tap registers, one copy per beam group
  // each group holds its own copy so that a tap register drives only the accumulators of its group.
  // the first flag is kept once per beam because it masks 38 accumulator bits at the start of the add.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                                     group_clk;
    logic [DELAY_TAPS-1:0]                    valid;
    logic [DELAY_TAPS-1:0][GROUP_BEAMS-1:0]   first;
    logic [DELAY_TAPS-1:0][GROUP_BEAMS-1:0]   sign;
    logic [DELAY_TAPS-1:0][11:0]              value_i;
    logic [DELAY_TAPS-1:0][11:0]              value_q;

    clock_gate u_gate_tap (
      .clk(clk),
      .enable(pilot_valid),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int d = 0; d < DELAY_TAPS; d++) begin
        value_i[d] <= derotated_i[d];
        value_q[d] <= derotated_q[d];
        for (int l = 0; l < GROUP_BEAMS; l++) begin
          first[d][l] <= at_first[d];
          sign[d][l] <= ^({slice_index, 4'(g * GROUP_BEAMS + l)} & chip_index[d]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= '0;
      end else begin
        valid <= pilot_valid ? in_window : '0;
      end
    end

    assign tap_valid[g] = valid;
    assign tap_first[g] = first;
    assign tap_sign[g] = sign;
    assign tap_i[g] = value_i;
    assign tap_q[g] = value_q;
  end

  // field control
  logic chip_zero;
  logic chip_last;
  logic field_open;
  logic field_clk;

  assign chip_zero = pilot_valid && (pilot_chip == 7'd0);
  assign chip_last = pilot_valid && (pilot_chip == 7'(LAST_CHIP));

  // a field whose first chip came before a reset is never dumped
  always_ff @(posedge clk) begin
    if (reset) begin
      field_open <= 1'b0;
      field_end <= 1'b0;
    end else begin
      field_open <= chip_zero | (field_open & ~chip_last);
      field_end <= chip_last & field_open;
    end
  end

  clock_gate u_gate_field (
    .clk(clk),
    .enable(chip_zero),
    .test_enable(scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_first <= pilot_first;
    field_slot <= pilot_slot;
  end

endmodule
