module flatfish
  import flatfish_pkg::*;
(
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  input  logic        sym_valid,
  input  logic [11:0] sym_i,
  input  logic [11:0] sym_q,

  output logic        llr_valid,
  output logic [35:0] llr_data,
  output logic [2:0]  llr_bits,
  output logic        llr_sof,
  input  logic        llr_credit,

  output logic        est_valid,
  output logic [63:0] est_data,
  output logic        est_last,
  input  logic        est_ready,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  assign scan_out = 9'd0;

  // resets
  logic [1:0] core_port_reset;
  logic core_reset;
  logic cfg_port_reset;
  logic cfg_reset;

  reset_sync #(
    .PORTS(2)
  ) u_core_reset (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .port_reset(core_port_reset),
    .logic_reset(core_reset)
  );

  reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_n_async(cfg_rst_n),
    .port_reset(cfg_port_reset),
    .logic_reset(cfg_reset)
  );

  // the cfg reset as the core sees it
  logic cfg_reset_seen;

  always_ff @(posedge core_clk) begin
    cfg_reset_seen <= cfg_reset;
  end

  // partition resets, a copy at each partition
  logic [SLICES-1:0] slice_reset;
  logic demod_reset;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_reset
    logic reset_copy;

    (* keep *)
    always_ff @(posedge core_clk) begin
      reset_copy <= core_reset;
    end

    assign slice_reset[s] = reset_copy;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    demod_reset <= core_reset;
  end

  // AXI4-Lite slave and configuration registers
  logic        write_fire;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_error;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic        read_error;

  axi_slave u_axi_slave (
    .clk(cfg_clk),
    .reset(cfg_reset),
    .port_reset(cfg_port_reset),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .write_fire(write_fire),
    .write_word(write_word),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_error(write_error),
    .read_word(read_word),
    .read_data(read_data),
    .read_error(read_error)
  );

  logic                     cfg_ambig_en;
  logic                     cfg_ramp_en;
  logic                     cfg_report_en;
  logic [11:0]              cfg_header_len;
  logic [9:0]               cfg_periods;
  logic [10:0]              cfg_data_len;
  logic [10:0]              cfg_sync_threshold;
  logic [3:0]               cfg_sync_miss_limit;
  logic [17:0]              cfg_ref_seed;
  logic [7:0]               cfg_sosf_index;
  logic [17:0]              cfg_payload_seed;
  logic [2:0]               cfg_modulation;
  logic [3:0]               cfg_llr_shift;
  logic [3:0]               cfg_kp_shift;
  logic [4:0]               cfg_ki_shift;
  logic [3:0]               cfg_sum_shift;
  logic [DELAY_TAPS*24-1:0] cfg_eq_taps;
  logic [12:0]              cfg_hist_addr;
  logic                     format_legal;
  logic                     commit_toggle;
  logic                     clear_toggle;
  logic [5:0]               clear_mask;
  logic                     hist_toggle;

  logic        locked;
  logic        commit_pending;
  logic        hist_done;
  logic [3:0]  newest_slot;
  logic [5:0]  sticky;
  logic [31:0] hist_data_i;
  logic [31:0] hist_data_q;
  logic [31:0] superframes;
  logic [23:0] stat_freq;

  config_regs u_config_regs (
    .clk(cfg_clk),
    .reset(cfg_reset),
    .scan_en(scan_en),
    .write_fire(write_fire),
    .write_word(write_word),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_error(write_error),
    .read_word(read_word),
    .read_data(read_data),
    .read_error(read_error),
    .status_locked(locked),
    .status_commit_pending(commit_pending),
    .status_hist_done(hist_done),
    .status_newest_slot(newest_slot),
    .status_sticky(sticky),
    .status_hist_data_i(hist_data_i),
    .status_hist_data_q(hist_data_q),
    .status_superframes(superframes),
    .status_freq(stat_freq),
    .ambig_en(cfg_ambig_en),
    .ramp_en(cfg_ramp_en),
    .report_en(cfg_report_en),
    .header_len(cfg_header_len),
    .periods(cfg_periods),
    .data_len(cfg_data_len),
    .sync_threshold(cfg_sync_threshold),
    .sync_miss_limit(cfg_sync_miss_limit),
    .ref_seed(cfg_ref_seed),
    .sosf_index(cfg_sosf_index),
    .payload_seed(cfg_payload_seed),
    .modulation(cfg_modulation),
    .llr_shift(cfg_llr_shift),
    .kp_shift(cfg_kp_shift),
    .ki_shift(cfg_ki_shift),
    .sum_shift(cfg_sum_shift),
    .eq_taps(cfg_eq_taps),
    .hist_addr(cfg_hist_addr),
    .format_legal(format_legal),
    .commit_toggle(commit_toggle),
    .clear_toggle(clear_toggle),
    .clear_mask(clear_mask),
    .hist_toggle(hist_toggle)
  );

  // core shadows
  logic                     superframe_start;
  logic                     format_error;
  logic                     ambig_en;
  logic                     ramp_en;
  logic                     report_en;
  logic [11:0]              header_len;
  logic [9:0]               periods;
  logic [10:0]              data_len;
  logic [10:0]              sync_threshold;
  logic [3:0]               sync_miss_limit;
  logic [17:0]              ref_seed;
  logic [7:0]               sosf_index;
  logic [17:0]              payload_seed;
  logic [2:0]               modulation;
  logic [3:0]               llr_shift;
  logic [3:0]               kp_shift;
  logic [4:0]               ki_shift;
  logic [3:0]               sum_shift;
  logic [DELAY_TAPS*24-1:0] eq_taps;
  logic [17:0]              pending_ref_seed;
  logic [7:0]               pending_sosf_index;

  config_shadow u_config_shadow (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .cfg_reset(cfg_reset_seen),
    .locked(locked),
    .superframe_start(superframe_start),
    .commit_toggle(commit_toggle),
    .format_legal(format_legal),
    .commit_pending(commit_pending),
    .format_error(format_error),
    .cfg_ambig_en(cfg_ambig_en),
    .cfg_ramp_en(cfg_ramp_en),
    .cfg_report_en(cfg_report_en),
    .cfg_header_len(cfg_header_len),
    .cfg_periods(cfg_periods),
    .cfg_data_len(cfg_data_len),
    .cfg_sync_threshold(cfg_sync_threshold),
    .cfg_sync_miss_limit(cfg_sync_miss_limit),
    .cfg_ref_seed(cfg_ref_seed),
    .cfg_sosf_index(cfg_sosf_index),
    .cfg_payload_seed(cfg_payload_seed),
    .cfg_modulation(cfg_modulation),
    .cfg_llr_shift(cfg_llr_shift),
    .cfg_kp_shift(cfg_kp_shift),
    .cfg_ki_shift(cfg_ki_shift),
    .cfg_sum_shift(cfg_sum_shift),
    .cfg_eq_taps(cfg_eq_taps),
    .ambig_en(ambig_en),
    .ramp_en(ramp_en),
    .report_en(report_en),
    .header_len(header_len),
    .periods(periods),
    .data_len(data_len),
    .sync_threshold(sync_threshold),
    .sync_miss_limit(sync_miss_limit),
    .ref_seed(ref_seed),
    .sosf_index(sosf_index),
    .payload_seed(payload_seed),
    .modulation(modulation),
    .llr_shift(llr_shift),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .sum_shift(sum_shift),
    .eq_taps(eq_taps),
    .pending_ref_seed(pending_ref_seed),
    .pending_sosf_index(pending_sosf_index)
  );

  // sticky flags
  logic lock_lost;
  logic stat_overflow;
  logic stat_credit_error;
  logic report_cut;
  logic report_skipped;

  sticky_flags u_sticky_flags (
    .clk(core_clk),
    .reset(core_reset),
    .cfg_reset(cfg_reset_seen),
    .set({report_skipped, report_cut, stat_credit_error, stat_overflow, lock_lost, format_error}),
    .clear_toggle(clear_toggle),
    .clear_mask(clear_mask),
    .sticky(sticky)
  );

  // symbol input
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        timed_valid;
  logic [11:0] timed_i;
  logic [11:0] timed_q;
  logic [11:0] tagged_i;
  logic [11:0] tagged_q;

  // superframe sync
  logic [2*SOSF_LEN-1:0] expect_negative;
  logic                  coefficient_restart;
  logic                  checked;
  logic                  at_check;
  logic                  lock_acquire;

  sosf_coefficients u_sosf_coefficients (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .active_seed(ref_seed),
    .pending_seed(pending_ref_seed),
    .active_index(sosf_index),
    .pending_index(pending_sosf_index),
    .use_pending(commit_pending & locked & checked),
    .expect_negative(expect_negative),
    .restart(coefficient_restart)
  );

  sof_sync u_sof_sync (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .expect_negative(expect_negative),
    .coefficient_restart(coefficient_restart),
    .sync_threshold(sync_threshold),
    .sync_miss_limit(sync_miss_limit),
    .at_check(at_check),
    .out_valid(timed_valid),
    .out_i(timed_i),
    .out_q(timed_q),
    .locked(locked),
    .lock_acquire(lock_acquire),
    .lock_lost(lock_lost)
  );

  // frame timer and tags
  logic       tag_forward;
  logic [1:0] tag_kind;
  logic [1:0] tag_rot;
  logic       tag_sof;
  logic       tag_pilot_valid;
  logic [6:0] tag_chip;
  logic [1:0] tag_pilot_rot;
  logic       tag_first;
  logic [3:0] tag_slot;
  logic       tag_first_pilot;
  logic       tag_field_end;
  logic       tag_last_period;

  frame_timer u_frame_timer (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .in_valid(timed_valid),
    .locked(locked),
    .lock_acquire(lock_acquire),
    .lock_lost(lock_lost),
    .header_len(header_len),
    .periods(periods),
    .data_len(data_len),
    .ref_seed(ref_seed),
    .sosf_index(sosf_index),
    .payload_seed(payload_seed),
    .at_check(at_check),
    .checked(checked),
    .superframe_start(superframe_start),
    .superframes(superframes),
    .tag_forward(tag_forward),
    .tag_kind(tag_kind),
    .tag_rot(tag_rot),
    .tag_sof(tag_sof),
    .tag_pilot_valid(tag_pilot_valid),
    .tag_chip(tag_chip),
    .tag_pilot_rot(tag_pilot_rot),
    .tag_first(tag_first),
    .tag_slot(tag_slot),
    .tag_first_pilot(tag_first_pilot),
    .tag_field_end(tag_field_end),
    .tag_last_period(tag_last_period)
  );

  // symbols to the demod
  logic        demod_sym_valid;
  logic [11:0] demod_sym_i;
  logic [11:0] demod_sym_q;
  logic [1:0]  demod_sym_kind;
  logic [1:0]  demod_sym_rot;
  logic        demod_sym_sof;

  symbol_path u_symbol_path (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .sym_valid(sym_valid),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .timed_valid(timed_valid),
    .timed_i(timed_i),
    .timed_q(timed_q),
    .tagged_i(tagged_i),
    .tagged_q(tagged_q),
    .tag_forward(tag_forward),
    .tag_kind(tag_kind),
    .tag_rot(tag_rot),
    .tag_sof(tag_sof),
    .demod_valid(demod_sym_valid),
    .demod_i(demod_sym_i),
    .demod_q(demod_sym_q),
    .demod_kind(demod_sym_kind),
    .demod_rot(demod_sym_rot),
    .demod_sof(demod_sym_sof)
  );

  // pilot broadcast
  logic [SLICES-1:0]       pilot_valid;
  logic [SLICES-1:0][11:0] pilot_i;
  logic [SLICES-1:0][11:0] pilot_q;
  logic [SLICES-1:0][1:0]  pilot_rot;
  logic [SLICES-1:0][6:0]  pilot_chip;
  logic [SLICES-1:0]       pilot_first;
  logic [SLICES-1:0][3:0]  pilot_slot;

  pilot_broadcast u_pilot_broadcast (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .ramp_en(ramp_en),
    .stat_freq(stat_freq),
    .tag_forward(tag_forward),
    .tag_first_pilot(tag_first_pilot),
    .tag_pilot_valid(tag_pilot_valid),
    .tagged_i(tagged_i),
    .tagged_q(tagged_q),
    .tag_pilot_rot(tag_pilot_rot),
    .tag_chip(tag_chip),
    .tag_first(tag_first),
    .tag_slot(tag_slot),
    .pilot_valid(pilot_valid),
    .pilot_i(pilot_i),
    .pilot_q(pilot_q),
    .pilot_rot(pilot_rot),
    .pilot_chip(pilot_chip),
    .pilot_first(pilot_first),
    .pilot_slot(pilot_slot)
  );

  // estimate report and history reads
  logic [SLICES-1:0]       est_rd_en;
  logic [SLICES-1:0]       est_rd_hist;
  logic [SLICES-1:0][10:0] est_rd_addr;
  logic [SLICES-1:0]       est_rd_valid;
  logic [SLICES-1:0][63:0] est_rd_data;
  logic [SLICES-1:0]       est_spare;
  logic [SLICES-1:0]       stat_dump_done;
  logic                    hist_request;
  logic [1:0]              hist_slice;
  logic [10:0]             hist_addr;
  logic                    hist_issue;
  logic                    hist_return;
  logic [63:0]             hist_return_data;

  estimate_report u_estimate_report (
    .clk(core_clk),
    .reset(core_reset),
    .port_reset(core_port_reset[0]),
    .scan_en(scan_en),
    .tag_field_end(tag_field_end),
    .tag_last_period(tag_last_period),
    .tag_first_pilot(tag_first_pilot),
    .superframe_count(superframes[15:0]),
    .report_en(report_en),
    .est_valid(est_valid),
    .est_data(est_data),
    .est_last(est_last),
    .est_ready(est_ready),
    .est_rd_en(est_rd_en),
    .est_rd_hist(est_rd_hist),
    .est_rd_addr(est_rd_addr),
    .est_rd_valid(est_rd_valid),
    .est_rd_data(est_rd_data),
    .est_spare(est_spare),
    .stat_dump_done(stat_dump_done),
    .hist_request(hist_request),
    .hist_slice(hist_slice),
    .hist_addr(hist_addr),
    .hist_issue(hist_issue),
    .hist_return(hist_return),
    .hist_data(hist_return_data),
    .report_cut(report_cut),
    .report_skipped(report_skipped),
    .newest_slot(newest_slot)
  );

  history_read u_history_read (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .cfg_reset(cfg_reset_seen),
    .hist_toggle(hist_toggle),
    .hist_addr(cfg_hist_addr),
    .request(hist_request),
    .request_slice(hist_slice),
    .request_addr(hist_addr),
    .issued(hist_issue),
    .returned(hist_return),
    .return_data(hist_return_data),
    .hist_done(hist_done),
    .hist_data_i(hist_data_i),
    .hist_data_q(hist_data_q)
  );

  // SUM_SHIFT for the slices, taken at the first pilot of each superframe
  // A superframe start changes the shadow while the last dump of the previous superframe may still run in the
  // slices, so their copies wait for the next first pilot, long after that dump has ended.
  logic [SLICES-1:0][3:0] slice_sum_shift;
  logic sum_shift_clk;

  clock_gate u_sum_shift_gate (
    .clk(core_clk),
    .enable(tag_first_pilot | core_reset),
    .test_enable(scan_en),
    .gated_clk(sum_shift_clk)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_setting
    logic [3:0] sum_shift_copy;

    (* keep *)
    always_ff @(posedge sum_shift_clk) begin
      sum_shift_copy <= sum_shift;
    end

    assign slice_sum_shift[s] = sum_shift_copy;
  end

  // correlator slices
  // partition scan chains
  // top chain k runs through slice (k/4) and slice (k/4)+2, odd chains then through the
  // demod, and the top's own flops are stitched in behind the last partition after placement
  logic [3:0] slice_scan_out [4];

  corr_slice u_slice0 (
    .core_clk(core_clk),
    .ctl_reset(slice_reset[0]),
    .slice_index(2'd0),
    .pilot_valid(pilot_valid[0]),
    .pilot_i(pilot_i[0]),
    .pilot_q(pilot_q[0]),
    .pilot_rot(pilot_rot[0]),
    .pilot_chip(pilot_chip[0]),
    .pilot_first(pilot_first[0]),
    .pilot_slot(pilot_slot[0]),
    .ctl_sum_shift(slice_sum_shift[0]),
    .est_rd_en(est_rd_en[0]),
    .est_rd_hist(est_rd_hist[0]),
    .est_rd_addr(est_rd_addr[0]),
    .est_rd_valid(est_rd_valid[0]),
    .est_rd_data(est_rd_data[0]),
    .est_spare(est_spare[0]),
    .stat_dump_done(stat_dump_done[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(slice_scan_out[0])
  );

  corr_slice u_slice1 (
    .core_clk(core_clk),
    .ctl_reset(slice_reset[1]),
    .slice_index(2'd1),
    .pilot_valid(pilot_valid[1]),
    .pilot_i(pilot_i[1]),
    .pilot_q(pilot_q[1]),
    .pilot_rot(pilot_rot[1]),
    .pilot_chip(pilot_chip[1]),
    .pilot_first(pilot_first[1]),
    .pilot_slot(pilot_slot[1]),
    .ctl_sum_shift(slice_sum_shift[1]),
    .est_rd_en(est_rd_en[1]),
    .est_rd_hist(est_rd_hist[1]),
    .est_rd_addr(est_rd_addr[1]),
    .est_rd_valid(est_rd_valid[1]),
    .est_rd_data(est_rd_data[1]),
    .est_spare(est_spare[1]),
    .stat_dump_done(stat_dump_done[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(slice_scan_out[1])
  );

  corr_slice u_slice2 (
    .core_clk(core_clk),
    .ctl_reset(slice_reset[2]),
    .slice_index(2'd2),
    .pilot_valid(pilot_valid[2]),
    .pilot_i(pilot_i[2]),
    .pilot_q(pilot_q[2]),
    .pilot_rot(pilot_rot[2]),
    .pilot_chip(pilot_chip[2]),
    .pilot_first(pilot_first[2]),
    .pilot_slot(pilot_slot[2]),
    .ctl_sum_shift(slice_sum_shift[2]),
    .est_rd_en(est_rd_en[2]),
    .est_rd_hist(est_rd_hist[2]),
    .est_rd_addr(est_rd_addr[2]),
    .est_rd_valid(est_rd_valid[2]),
    .est_rd_data(est_rd_data[2]),
    .est_spare(est_spare[2]),
    .stat_dump_done(stat_dump_done[2]),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[0]),
    .scan_out(slice_scan_out[2])
  );

  corr_slice u_slice3 (
    .core_clk(core_clk),
    .ctl_reset(slice_reset[3]),
    .slice_index(2'd3),
    .pilot_valid(pilot_valid[3]),
    .pilot_i(pilot_i[3]),
    .pilot_q(pilot_q[3]),
    .pilot_rot(pilot_rot[3]),
    .pilot_chip(pilot_chip[3]),
    .pilot_first(pilot_first[3]),
    .pilot_slot(pilot_slot[3]),
    .ctl_sum_shift(slice_sum_shift[3]),
    .est_rd_en(est_rd_en[3]),
    .est_rd_hist(est_rd_hist[3]),
    .est_rd_addr(est_rd_addr[3]),
    .est_rd_valid(est_rd_valid[3]),
    .est_rd_data(est_rd_data[3]),
    .est_spare(est_spare[3]),
    .stat_dump_done(stat_dump_done[3]),
    .scan_en(scan_en),
    .scan_in(slice_scan_out[1]),
    .scan_out(slice_scan_out[3])
  );

  // demodulator
  logic        demod_llr_valid;
  logic [35:0] demod_llr_data;
  logic [2:0]  demod_llr_bits;
  logic        demod_llr_sof;
  logic        demod_llr_credit;
  logic [23:0] demod_stat_freq;
  logic        demod_stat_overflow;
  logic        demod_stat_credit_error;

  demod u_demod (
    .core_clk(core_clk),
    .ctl_reset(demod_reset),
    .sym_valid(demod_sym_valid),
    .sym_i(demod_sym_i),
    .sym_q(demod_sym_q),
    .sym_kind(demod_sym_kind),
    .sym_rot(demod_sym_rot),
    .sym_sof(demod_sym_sof),
    .ctl_modcod(modulation),
    .ctl_llr_shift(llr_shift),
    .ctl_kp_shift(kp_shift),
    .ctl_ki_shift(ki_shift),
    .ctl_ambig_en(ambig_en),
    .ctl_eq_taps(eq_taps),
    .llr_valid(demod_llr_valid),
    .llr_data(demod_llr_data),
    .llr_bits(demod_llr_bits),
    .llr_sof(demod_llr_sof),
    .llr_credit(demod_llr_credit),
    .stat_freq(demod_stat_freq),
    .stat_overflow(demod_stat_overflow),
    .stat_credit_error(demod_stat_credit_error),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[3][3], slice_scan_out[3][1], slice_scan_out[2][3], slice_scan_out[2][1]}),
    .scan_out()
  );

  llr_port u_llr_port (
    .clk(core_clk),
    .reset(core_reset),
    .port_reset(core_port_reset[1]),
    .scan_en(scan_en),
    .demod_valid(demod_llr_valid),
    .demod_data(demod_llr_data),
    .demod_bits(demod_llr_bits),
    .demod_sof(demod_llr_sof),
    .demod_credit(demod_llr_credit),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_bits(llr_bits),
    .llr_sof(llr_sof),
    .llr_credit(llr_credit)
  );

  // demod status, registered at the demod pins
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stat_freq <= 24'd0;
      stat_overflow <= 1'b0;
      stat_credit_error <= 1'b0;
    end else begin
      stat_freq <= demod_stat_freq;
      stat_overflow <= demod_stat_overflow;
      stat_credit_error <= demod_stat_credit_error;
    end
  end

endmodule
