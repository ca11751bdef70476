module slice_accumulator
  import flatfish_pkg::*;
#(
  parameter int GROUPS = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [GROUPS-1:0][DELAY_TAPS-1:0]                             tap_valid,
  input  logic [GROUPS-1:0][DELAY_TAPS-1:0][BEAMS_PER_SLICE/GROUPS-1:0] tap_first,
  input  logic [GROUPS-1:0][DELAY_TAPS-1:0][BEAMS_PER_SLICE/GROUPS-1:0] tap_sign,
  input  logic [GROUPS-1:0][DELAY_TAPS-1:0][11:0]                       tap_i,
  input  logic [GROUPS-1:0][DELAY_TAPS-1:0][11:0]                       tap_q,
  input  logic                dump_next,
  output logic [ACC_BITS-1:0] head_i,
  output logic [ACC_BITS-1:0] head_q
);

  localparam int GROUP_BEAMS = BEAMS_PER_SLICE / GROUPS;

  // word w = l * DELAY_TAPS + d, shifted toward word 0 during the dump
  logic [FIELD_WORDS:0][ACC_BITS-1:0] chain_i;
  logic [FIELD_WORDS:0][ACC_BITS-1:0] chain_q;

  assign chain_i[FIELD_WORDS] = '0;
  assign chain_q[FIELD_WORDS] = '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar d = 0; d < DELAY_TAPS; d++) begin : g_tap
      logic dump;
      logic tap_clk;

      always_ff @(posedge clk) begin
        if (reset) begin
          dump <= 1'b0;
        end else begin
          dump <= dump_next;
        end
      end

      clock_gate u_gate_acc (
        .clk(clk),
        .enable(tap_valid[g][d] | dump),
        .test_enable(scan_en),
        .gated_clk(tap_clk)
      );

      for (genvar b = 0; b < GROUP_BEAMS; b++) begin : g_beam
        localparam int WORD = (g * GROUP_BEAMS + b) * DELAY_TAPS + d;

        logic [ACC_BITS-1:0] value_i;
        logic [ACC_BITS-1:0] value_q;
        logic [ACC_BITS-1:0] base_i;
        logic [ACC_BITS-1:0] base_q;
        logic [ACC_BITS-1:0] addend_i;
        logic [ACC_BITS-1:0] addend_q;
        logic                sign;

        // subtract as an inverted addend with a carry-in
        assign sign = tap_sign[g][d][b];
        assign base_i = tap_first[g][d][b] ? '0 : value_i;
        assign base_q = tap_first[g][d][b] ? '0 : value_q;
        assign addend_i = ACC_BITS'($signed(tap_i[g][d])) ^ {ACC_BITS{sign}};
        assign addend_q = ACC_BITS'($signed(tap_q[g][d])) ^ {ACC_BITS{sign}};

        always_ff @(posedge tap_clk) begin
          if (dump) begin
            value_i <= chain_i[WORD+1];
            value_q <= chain_q[WORD+1];
          end else begin
            value_i <= base_i + addend_i + ACC_BITS'(sign);
            value_q <= base_q + addend_q + ACC_BITS'(sign);
          end
        end

        assign chain_i[WORD] = value_i;
        assign chain_q[WORD] = value_q;
      end
    end
  end

  assign head_i = chain_i[0];
  assign head_q = chain_q[0];

endmodule
