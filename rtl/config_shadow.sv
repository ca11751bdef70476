module config_shadow
  import flatfish_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      cfg_reset,

  input  logic                      locked,
  input  logic                      superframe_start,
  input  logic                      commit_toggle,
  input  logic                      format_legal,
  output logic                      commit_pending,
  output logic                      format_error,

  input  logic                      cfg_ambig_en,
  input  logic                      cfg_ramp_en,
  input  logic                      cfg_report_en,
  input  logic [11:0]               cfg_header_len,
  input  logic [9:0]                cfg_periods,
  input  logic [10:0]               cfg_data_len,
  input  logic [10:0]               cfg_sync_threshold,
  input  logic [3:0]                cfg_sync_miss_limit,
  input  logic [17:0]               cfg_ref_seed,
  input  logic [7:0]                cfg_sosf_index,
  input  logic [17:0]               cfg_payload_seed,
  input  logic [2:0]                cfg_modulation,
  input  logic [3:0]                cfg_llr_shift,
  input  logic [3:0]                cfg_kp_shift,
  input  logic [4:0]                cfg_ki_shift,
  input  logic [3:0]                cfg_sum_shift,
  input  logic [DELAY_TAPS*24-1:0]  cfg_eq_taps,

  output logic                      ambig_en,
  output logic                      ramp_en,
  output logic                      report_en,
  output logic [11:0]               header_len,
  output logic [9:0]                periods,
  output logic [10:0]               data_len,
  output logic [10:0]               sync_threshold,
  output logic [3:0]                sync_miss_limit,
  output logic [17:0]               ref_seed,
  output logic [7:0]                sosf_index,
  output logic [17:0]               payload_seed,
  output logic [2:0]                modulation,
  output logic [3:0]                llr_shift,
  output logic [3:0]                kp_shift,
  output logic [4:0]                ki_shift,
  output logic [3:0]                sum_shift,
  output logic [DELAY_TAPS*24-1:0]  eq_taps,
  output logic [17:0]               pending_ref_seed,
  output logic [7:0]                pending_sosf_index
);

  localparam int SETTINGS_BITS = 115 + DELAY_TAPS * 24;
  localparam int REF_SEED_LSB = DELAY_TAPS * 24 + 38;
  localparam int SOSF_INDEX_LSB = REF_SEED_LSB + 18;
  localparam int DATA_LEN_LSB = SOSF_INDEX_LSB + 23;
  localparam int MIN_REPORT_WINDOW = 81 * DELAY_TAPS + 40;

  logic [SETTINGS_BITS-1:0] cfg_settings;
  logic [SETTINGS_BITS-1:0] pending_settings;
  logic [SETTINGS_BITS-1:0] active_settings;

  assign cfg_settings = {
    cfg_ambig_en, cfg_ramp_en, cfg_report_en, cfg_header_len, cfg_periods, cfg_data_len,
    cfg_sync_threshold, cfg_sync_miss_limit, cfg_sosf_index, cfg_ref_seed, cfg_payload_seed, cfg_modulation,
    cfg_llr_shift, cfg_kp_shift, cfg_ki_shift, cfg_sum_shift, cfg_eq_taps
  };

  assign {
    ambig_en, ramp_en, report_en, header_len, periods, data_len,
    sync_threshold, sync_miss_limit, sosf_index, ref_seed, payload_seed, modulation,
    llr_shift, kp_shift, ki_shift, sum_shift, eq_taps
  } = active_settings;

  // commit requests from the cfg domain
  logic commit_seen;
  logic commit_arrived;
  logic legal_commit;
  logic apply;
  logic load_from_cfg;
  logic load_active;
  logic load_pending;

  always_ff @(posedge clk) begin
    commit_seen <= commit_toggle;
  end

  assign commit_arrived = (commit_toggle ^ commit_seen) & ~cfg_reset & ~reset;

  // report window across a format change
  // while locked, the new header must leave the window after the D in use and after a pending D, since the
  // pending COMMIT can be applied just before this one arrives
  // HEADER_LEN settles cycles ahead of its COMMIT, so its part of the compare is registered
  logic signed [12:0] least_data_len;
  logic [10:0]        pending_data_len;
  logic               window_short;

  always_ff @(posedge clk) begin
    least_data_len <= 13'(MIN_REPORT_WINDOW) - 13'(cfg_header_len);
  end

  assign pending_data_len = pending_settings[DATA_LEN_LSB +: 11];
  assign window_short = locked & (($signed({2'b00, data_len}) < least_data_len)
                                  | (commit_pending & ($signed({2'b00, pending_data_len}) < least_data_len)));

  assign legal_commit = commit_arrived & format_legal & ~window_short;
  assign format_error = commit_arrived & ~(format_legal & ~window_short);

  // while locked, settings change only at a superframe start
  assign apply = ~locked | superframe_start;
  assign load_from_cfg = reset | (legal_commit & apply);
  assign load_active = load_from_cfg | (commit_pending & apply);
  assign load_pending = legal_commit & ~apply;

  always_ff @(posedge clk) begin
    if (reset | cfg_reset) begin
      commit_pending <= 1'b0;
    end else if (load_pending) begin
      commit_pending <= 1'b1;
    end else if (apply) begin
      commit_pending <= 1'b0;
    end
  end

  // pending copy
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(load_pending),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_settings <= cfg_settings;
  end

  assign pending_ref_seed = pending_settings[REF_SEED_LSB +: 18];
  assign pending_sosf_index = pending_settings[SOSF_INDEX_LSB +: 8];

  // active copy, loaded from the registers throughout a core reset
  logic active_clk;

  clock_gate u_active_gate (
    .clk(clk),
    .enable(load_active),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_settings <= load_from_cfg ? cfg_settings : pending_settings;
  end

endmodule
