module demod_input
  import flatfish_pkg::*;
(
  input  logic                     clk,
  input  logic                     ctl_reset,
  input  logic                     sym_valid,
  input  logic [11:0]              sym_i,
  input  logic [11:0]              sym_q,
  input  logic [1:0]               sym_kind,
  input  logic [1:0]               sym_rot,
  input  logic                     sym_sof,
  input  logic [2:0]               ctl_modcod,
  input  logic [3:0]               ctl_llr_shift,
  input  logic [3:0]               ctl_kp_shift,
  input  logic [4:0]               ctl_ki_shift,
  input  logic                     ctl_ambig_en,
  input  logic [DELAY_TAPS*24-1:0] ctl_eq_taps,
  input  logic                     scan_en,
  output logic                     reset,
  output logic                     advance,
  output logic                     flow,
  output logic                     load_taps,
  output logic [11:0]              symbol_i,
  output logic [11:0]              symbol_q,
  output logic [1:0]               symbol_kind,
  output logic [1:0]               symbol_rot,
  output logic                     symbol_sof,
  output logic [DELAY_TAPS*24-1:0] taps,
  output logic [2:0]               pending_modulation,
  output logic [3:0]               pending_llr_shift,
  output logic [3:0]               pending_kp_shift,
  output logic [4:0]               pending_ki_shift,
  output logic                     pending_ambig_en
);

  // pin registers, the reset register among them driving the whole partition
  logic       symbol_valid;
  logic [2:0] modcod_pin;
  logic [3:0] llr_shift_pin;
  logic [3:0] kp_shift_pin;
  logic [4:0] ki_shift_pin;
  logic       ambig_en_pin;

  always_ff @(posedge clk) begin
    reset <= ctl_reset;
    symbol_valid <= sym_valid;
    symbol_i <= sym_i;
    symbol_q <= sym_q;
    symbol_kind <= sym_kind;
    symbol_rot <= sym_rot;
    symbol_sof <= sym_sof;
    modcod_pin <= ctl_modcod;
    llr_shift_pin <= ctl_llr_shift;
    kp_shift_pin <= ctl_kp_shift;
    ki_shift_pin <= ctl_ki_shift;
    ambig_en_pin <= ctl_ambig_en;
    taps <= ctl_eq_taps;
  end

  assign advance = symbol_valid & ~reset;
  assign load_taps = advance & symbol_sof;

  // stages behind the delay line
  // They keep moving for 11 cycles after an arrival, which takes the symbol through the 11 register
  // stages to the symbol buffer and the error queue. The count must follow the depth of those stages.
  localparam logic [3:0] DRAIN_CYCLES = 4'd11;

  logic [3:0] drain_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= '0;
    end else if (advance) begin
      drain_count <= DRAIN_CYCLES;
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  assign flow = (symbol_valid | (drain_count != 4'd0)) & ~reset;

  // pending settings, taken with the marked symbol
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(load_taps | reset),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  // modulation codes above 64APSK are refused at COMMIT and read as 64APSK here
  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending_modulation <= MOD_QPSK;
      pending_llr_shift <= 4'd4;
      pending_kp_shift <= 4'd6;
      pending_ki_shift <= 5'd12;
      pending_ambig_en <= 1'b1;
    end else begin
      pending_modulation <= modcod_pin[2] ? MOD_64APSK : modcod_pin;
      pending_llr_shift <= llr_shift_pin;
      pending_kp_shift <= kp_shift_pin;
      pending_ki_shift <= ki_shift_pin;
      pending_ambig_en <= ambig_en_pin;
    end
  end

endmodule
