module config_regs
  import flatfish_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      write_fire,
  input  logic [9:0]                write_word,
  input  logic [31:0]               write_data,
  input  logic [3:0]                write_strobe,
  output logic                      write_error,
  input  logic [9:0]                read_word,
  output logic [31:0]               read_data,
  output logic                      read_error,

  input  logic                      status_locked,
  input  logic                      status_commit_pending,
  input  logic                      status_hist_done,
  input  logic [3:0]                status_newest_slot,
  input  logic [5:0]                status_sticky,
  input  logic [31:0]               status_hist_data_i,
  input  logic [31:0]               status_hist_data_q,
  input  logic [31:0]               status_superframes,
  input  logic [23:0]               status_freq,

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
  output logic [12:0]               hist_addr,

  output logic                      format_legal,
  output logic                      commit_toggle,
  output logic                      clear_toggle,
  output logic [5:0]                clear_mask,
  output logic                      hist_toggle
);

  // word addresses
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CONTROL = 10'd1;
  localparam logic [9:0] WORD_STATUS = 10'd2;
  localparam logic [9:0] WORD_STICKY = 10'd3;
  localparam logic [9:0] WORD_HEADER_LEN = 10'd4;
  localparam logic [9:0] WORD_PERIODS = 10'd5;
  localparam logic [9:0] WORD_DATA_LEN = 10'd6;
  localparam logic [9:0] WORD_SYNC_THRESHOLD = 10'd7;
  localparam logic [9:0] WORD_SYNC_MISS_LIMIT = 10'd8;
  localparam logic [9:0] WORD_REF_SEED = 10'd9;
  localparam logic [9:0] WORD_PAYLOAD_SEED = 10'd10;
  localparam logic [9:0] WORD_MODCOD = 10'd11;
  localparam logic [9:0] WORD_LOOP = 10'd12;
  localparam logic [9:0] WORD_SUM_SHIFT = 10'd13;
  localparam logic [9:0] WORD_SOSF_INDEX = 10'd14;
  localparam logic [9:0] WORD_EQ_TAP0 = 10'd16;
  localparam logic [9:0] WORD_HIST_ADDR = 10'd32;
  localparam logic [9:0] WORD_HIST_DATA_I = 10'd34;
  localparam logic [9:0] WORD_HIST_DATA_Q = 10'd35;
  localparam logic [9:0] WORD_SUPERFRAMES = 10'd36;
  localparam logic [9:0] WORD_FREQ = 10'd37;

  localparam logic [31:0] ID_VALUE = 32'h464C4631;
  localparam int MIN_DATA_LEN = 17 * DELAY_TAPS + 8;
  localparam int MAX_DATA_LEN = 1984;
  localparam int MIN_REPORT_WINDOW = 81 * DELAY_TAPS + 40;

  logic [11:0] eq_real [DELAY_TAPS];
  logic [11:0] eq_imag [DELAY_TAPS];

  // address decode
  function automatic logic word_mapped(input logic [9:0] word);
    logic mapped;
    case (word)
      WORD_ID, WORD_CONTROL, WORD_STATUS, WORD_STICKY, WORD_HEADER_LEN, WORD_PERIODS, WORD_DATA_LEN,
      WORD_SYNC_THRESHOLD, WORD_SYNC_MISS_LIMIT, WORD_REF_SEED, WORD_PAYLOAD_SEED, WORD_MODCOD,
      WORD_LOOP, WORD_SUM_SHIFT, WORD_SOSF_INDEX, WORD_HIST_ADDR, WORD_HIST_DATA_I, WORD_HIST_DATA_Q,
      WORD_SUPERFRAMES, WORD_FREQ: mapped = 1'b1;
      default: mapped = (word >= WORD_EQ_TAP0) && (word < WORD_EQ_TAP0 + 10'(DELAY_TAPS));
    endcase
    return mapped;
  endfunction

  assign write_error = ~word_mapped(write_word);
  assign read_error = ~word_mapped(read_word);

  // register writes
  logic [27:0] lane_mask;
  logic register_clk;

  assign lane_mask = {{4{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  clock_gate u_register_gate (
    .clk(clk),
    .enable(write_fire | reset),
    .test_enable(scan_en),
    .gated_clk(register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (reset) begin
      ambig_en <= 1'b1;
      ramp_en <= 1'b1;
      report_en <= 1'b1;
      header_len <= 12'd720;
      periods <= 10'd309;
      data_len <= 11'd1916;
      sync_threshold <= 11'd400;
      sync_miss_limit <= 4'd3;
      ref_seed <= 18'd1;
      sosf_index <= 8'd0;
      payload_seed <= 18'd1;
      modulation <= MOD_QPSK;
      llr_shift <= 4'd4;
      kp_shift <= 4'd6;
      ki_shift <= 5'd12;
      sum_shift <= 4'd3;
      for (int tap = 0; tap < DELAY_TAPS; tap++) begin
        eq_real[tap] <= (tap == 0) ? 12'd1024 : 12'd0;
        eq_imag[tap] <= 12'd0;
      end
      hist_addr <= 13'd0;
      commit_toggle <= 1'b0;
      clear_toggle <= 1'b0;
      clear_mask <= 6'd0;
      hist_toggle <= 1'b0;
    end else begin
      case (write_word)
        WORD_CONTROL: begin
          ambig_en <= write_strobe[0] ? write_data[1] : ambig_en;
          ramp_en <= write_strobe[0] ? write_data[2] : ramp_en;
          report_en <= write_strobe[0] ? write_data[3] : report_en;
          commit_toggle <= commit_toggle ^ (write_strobe[0] & write_data[0]);
        end
        WORD_STICKY: begin
          clear_mask <= write_data[5:0] & lane_mask[5:0];
          clear_toggle <= ~clear_toggle;
        end
        WORD_HEADER_LEN: header_len <= (header_len & ~lane_mask[11:0]) | (write_data[11:0] & lane_mask[11:0]);
        WORD_PERIODS: periods <= (periods & ~lane_mask[9:0]) | (write_data[9:0] & lane_mask[9:0]);
        WORD_DATA_LEN: data_len <= (data_len & ~lane_mask[10:0]) | (write_data[10:0] & lane_mask[10:0]);
        WORD_SYNC_THRESHOLD: sync_threshold <= (sync_threshold & ~lane_mask[10:0]) | (write_data[10:0] & lane_mask[10:0]);
        WORD_SYNC_MISS_LIMIT: sync_miss_limit <= (sync_miss_limit & ~lane_mask[3:0]) | (write_data[3:0] & lane_mask[3:0]);
        WORD_REF_SEED: ref_seed <= (ref_seed & ~lane_mask[17:0]) | (write_data[17:0] & lane_mask[17:0]);
        WORD_PAYLOAD_SEED: payload_seed <= (payload_seed & ~lane_mask[17:0]) | (write_data[17:0] & lane_mask[17:0]);
        WORD_MODCOD: begin
          modulation <= (modulation & ~lane_mask[2:0]) | (write_data[2:0] & lane_mask[2:0]);
          llr_shift <= (llr_shift & ~lane_mask[11:8]) | (write_data[11:8] & lane_mask[11:8]);
        end
        WORD_LOOP: begin
          kp_shift <= (kp_shift & ~lane_mask[3:0]) | (write_data[3:0] & lane_mask[3:0]);
          ki_shift <= (ki_shift & ~lane_mask[12:8]) | (write_data[12:8] & lane_mask[12:8]);
        end
        WORD_SUM_SHIFT: sum_shift <= (sum_shift & ~lane_mask[3:0]) | (write_data[3:0] & lane_mask[3:0]);
        WORD_SOSF_INDEX: sosf_index <= (sosf_index & ~lane_mask[7:0]) | (write_data[7:0] & lane_mask[7:0]);
        WORD_HIST_ADDR: begin
          hist_addr[6:0] <= (hist_addr[6:0] & ~lane_mask[6:0]) | (write_data[6:0] & lane_mask[6:0]);
          hist_addr[12:7] <= (hist_addr[12:7] & ~{lane_mask[13:12], lane_mask[10:7]})
                           | ({write_data[13:12], write_data[10:7]} & {lane_mask[13:12], lane_mask[10:7]});
          hist_toggle <= ~hist_toggle;
        end
        default: begin
          for (int tap = 0; tap < DELAY_TAPS; tap++) begin
            if (write_word == WORD_EQ_TAP0 + 10'(tap)) begin
              eq_real[tap] <= (eq_real[tap] & ~lane_mask[11:0]) | (write_data[11:0] & lane_mask[11:0]);
              eq_imag[tap] <= (eq_imag[tap] & ~lane_mask[27:16]) | (write_data[27:16] & lane_mask[27:16]);
            end
          end
        end
      endcase
    end
  end

  always_comb begin
    for (int tap = 0; tap < DELAY_TAPS; tap++) begin
      eq_taps[24*tap +: 24] = {eq_imag[tap], eq_real[tap]};
    end
  end

  // read mux
  always_comb begin
    read_data = 32'd0;
    case (read_word)
      WORD_ID: read_data = ID_VALUE;
      WORD_CONTROL: read_data = {28'd0, report_en, ramp_en, ambig_en, 1'b0};
      WORD_STATUS: read_data = {24'd0, status_newest_slot, 1'b0, status_hist_done, status_commit_pending, status_locked};
      WORD_STICKY: read_data = {26'd0, status_sticky};
      WORD_HEADER_LEN: read_data = {20'd0, header_len};
      WORD_PERIODS: read_data = {22'd0, periods};
      WORD_DATA_LEN: read_data = {21'd0, data_len};
      WORD_SYNC_THRESHOLD: read_data = {21'd0, sync_threshold};
      WORD_SYNC_MISS_LIMIT: read_data = {28'd0, sync_miss_limit};
      WORD_REF_SEED: read_data = {14'd0, ref_seed};
      WORD_PAYLOAD_SEED: read_data = {14'd0, payload_seed};
      WORD_MODCOD: read_data = {20'd0, llr_shift, 5'd0, modulation};
      WORD_LOOP: read_data = {19'd0, ki_shift, 4'd0, kp_shift};
      WORD_SUM_SHIFT: read_data = {28'd0, sum_shift};
      WORD_SOSF_INDEX: read_data = {24'd0, sosf_index};
      WORD_HIST_ADDR: read_data = {18'd0, hist_addr[12:11], 1'b0, hist_addr[10:0]};
      WORD_HIST_DATA_I: read_data = status_hist_data_i;
      WORD_HIST_DATA_Q: read_data = status_hist_data_q;
      WORD_SUPERFRAMES: read_data = status_superframes;
      WORD_FREQ: read_data = {{8{status_freq[23]}}, status_freq};
      default: begin
        for (int tap = 0; tap < DELAY_TAPS; tap++) begin
          if (read_word == WORD_EQ_TAP0 + 10'(tap)) begin
            read_data = {4'd0, eq_imag[tap], 4'd0, eq_real[tap]};
          end
        end
      end
    endcase
  end

  // format check, two cycles behind the registers
  // Writes are at least three cycles apart, so the result is settled before a COMMIT that follows a format write.
  logic        range_ok;
  logic [12:0] window;

  always_ff @(posedge clk) begin
    range_ok <= (header_len >= 12'd270)
              && (periods != 10'd0)
              && (data_len >= 11'(MIN_DATA_LEN))
              && (data_len <= 11'(MAX_DATA_LEN))
              && (sync_miss_limit != 4'd0)
              && (modulation <= MOD_64APSK)
              && (ki_shift <= 5'd23);
    window <= 13'(header_len) + 13'(data_len);
    format_legal <= range_ok && (window >= 13'(MIN_REPORT_WINDOW));
  end

endmodule
