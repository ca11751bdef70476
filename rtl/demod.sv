module demod
  import flatfish_pkg::*;
(
  input  logic                     core_clk,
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
  output logic                     llr_valid,
  output logic [35:0]              llr_data,
  output logic [2:0]               llr_bits,
  output logic                     llr_sof,
  input  logic                     llr_credit,
  output logic [23:0]              stat_freq,
  output logic                     stat_overflow,
  output logic                     stat_credit_error,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // pin registers and settings
  logic                     reset;
  logic                     advance;
  logic                     flow;
  logic                     load_taps;
  logic [11:0]              symbol_i;
  logic [11:0]              symbol_q;
  logic [1:0]               symbol_kind;
  logic [1:0]               symbol_rot;
  logic                     symbol_sof;
  logic [DELAY_TAPS*24-1:0] taps;
  logic [2:0]               pending_modulation;
  logic [3:0]               pending_llr_shift;
  logic [3:0]               pending_kp_shift;
  logic [4:0]               pending_ki_shift;
  logic                     pending_ambig_en;

  demod_input u_input (
    .clk(core_clk),
    .ctl_reset(ctl_reset),
    .sym_valid(sym_valid),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_kind(sym_kind),
    .sym_rot(sym_rot),
    .sym_sof(sym_sof),
    .ctl_modcod(ctl_modcod),
    .ctl_llr_shift(ctl_llr_shift),
    .ctl_kp_shift(ctl_kp_shift),
    .ctl_ki_shift(ctl_ki_shift),
    .ctl_ambig_en(ctl_ambig_en),
    .ctl_eq_taps(ctl_eq_taps),
    .scan_en(scan_en),
    .reset(reset),
    .advance(advance),
    .flow(flow),
    .load_taps(load_taps),
    .symbol_i(symbol_i),
    .symbol_q(symbol_q),
    .symbol_kind(symbol_kind),
    .symbol_rot(symbol_rot),
    .symbol_sof(symbol_sof),
    .taps(taps),
    .pending_modulation(pending_modulation),
    .pending_llr_shift(pending_llr_shift),
    .pending_kp_shift(pending_kp_shift),
    .pending_ki_shift(pending_ki_shift),
    .pending_ambig_en(pending_ambig_en)
  );

  // equalizer
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic               y_valid;
  logic               y_sof;
  logic [1:0]         y_kind;
  logic [1:0]         y_rot;

  demod_equalizer u_equalizer (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .advance(advance),
    .flow(flow),
    .load_taps(load_taps),
    .taps(taps),
    .in_i(symbol_i),
    .in_q(symbol_q),
    .in_kind(symbol_kind),
    .in_rot(symbol_rot),
    .in_sof(symbol_sof),
    .y_i(y_i),
    .y_q(y_q),
    .y_valid(y_valid),
    .y_sof(y_sof),
    .y_kind(y_kind),
    .y_rot(y_rot)
  );

  // carrier loop
  logic               u_strobe;
  logic signed [11:0] u_i;
  logic signed [11:0] u_q;
  logic               u_valid;
  logic               u_sof;
  logic               u_data;
  logic [2:0]         u_modulation;
  logic [3:0]         u_llr_shift;

  demod_carrier_loop u_carrier_loop (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .flow(flow),
    .y_i(y_i),
    .y_q(y_q),
    .y_valid(y_valid),
    .y_sof(y_sof),
    .y_kind(y_kind),
    .y_rot(y_rot),
    .pending_modulation(pending_modulation),
    .pending_llr_shift(pending_llr_shift),
    .pending_kp_shift(pending_kp_shift),
    .pending_ki_shift(pending_ki_shift),
    .pending_ambig_en(pending_ambig_en),
    .u_strobe(u_strobe),
    .u_i(u_i),
    .u_q(u_q),
    .u_valid(u_valid),
    .u_sof(u_sof),
    .u_data(u_data),
    .u_modulation(u_modulation),
    .u_llr_shift(u_llr_shift),
    .stat_freq(stat_freq)
  );

  // symbol buffer
  logic               credit_available;
  logic               take;
  logic signed [11:0] buffered_i;
  logic signed [11:0] buffered_q;
  logic               buffered_first;
  logic [2:0]         buffered_modulation;
  logic [3:0]         buffered_llr_shift;

  demod_symbol_buffer u_symbol_buffer (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .u_strobe(u_strobe),
    .u_i(u_i),
    .u_q(u_q),
    .u_valid(u_valid),
    .u_sof(u_sof),
    .u_data(u_data),
    .u_modulation(u_modulation),
    .u_llr_shift(u_llr_shift),
    .credit_available(credit_available),
    .take(take),
    .out_i(buffered_i),
    .out_q(buffered_q),
    .out_first(buffered_first),
    .out_modulation(buffered_modulation),
    .out_llr_shift(buffered_llr_shift),
    .stat_overflow(stat_overflow)
  );

  // demapper and LLR port
  logic        word_valid;
  logic [35:0] word_data;
  logic [2:0]  word_bits;
  logic        word_sof;

  demod_demapper u_demapper (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .take(take),
    .in_i(buffered_i),
    .in_q(buffered_q),
    .in_first(buffered_first),
    .in_modulation(buffered_modulation),
    .in_llr_shift(buffered_llr_shift),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_bits(word_bits),
    .word_sof(word_sof)
  );

  demod_llr_output u_llr_output (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_bits(word_bits),
    .word_sof(word_sof),
    .take(take),
    .llr_credit(llr_credit),
    .credit_available(credit_available),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_bits(llr_bits),
    .llr_sof(llr_sof),
    .stat_credit_error(stat_credit_error)
  );

endmodule
