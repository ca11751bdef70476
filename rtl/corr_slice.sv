module corr_slice
  import flatfish_pkg::*;
(
  input  logic        core_clk,
  input  logic        ctl_reset,
  input  logic [1:0]  slice_index,
  input  logic        pilot_valid,
  input  logic [11:0] pilot_i,
  input  logic [11:0] pilot_q,
  input  logic [1:0]  pilot_rot,
  input  logic [6:0]  pilot_chip,
  input  logic        pilot_first,
  input  logic [3:0]  pilot_slot,
  input  logic [3:0]  ctl_sum_shift,
  input  logic        est_rd_en,
  input  logic        est_rd_hist,
  input  logic [10:0] est_rd_addr,
  output logic        est_rd_valid,
  output logic [63:0] est_rd_data,
  output logic        est_spare,
  output logic        stat_dump_done,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int BEAM_GROUPS = 4;
  localparam int GROUP_BEAMS = BEAMS_PER_SLICE / BEAM_GROUPS;

  // pin registers
  logic        reset;
  logic [1:0]  slice_index_r;
  logic [3:0]  sum_shift_r;
  logic        pilot_valid_r;
  logic [11:0] pilot_i_r;
  logic [11:0] pilot_q_r;
  logic [1:0]  pilot_rot_r;
  logic [6:0]  pilot_chip_r;
  logic        pilot_first_r;
  logic [3:0]  pilot_slot_r;
  logic        est_rd_en_r;
  logic        est_rd_hist_r;
  logic [10:0] est_rd_addr_r;
  logic        pilot_clk;
  logic        request_clk;

  // the valid bits take the port reset so that they line up with the registered reset
  always_ff @(posedge core_clk) begin
    reset <= ctl_reset;
    slice_index_r <= slice_index;
    sum_shift_r <= ctl_sum_shift;
    pilot_valid_r <= pilot_valid & ~ctl_reset;
    est_rd_en_r <= est_rd_en & ~ctl_reset;
  end

  clock_gate u_gate_pilot (
    .clk(core_clk),
    .enable(pilot_valid),
    .test_enable(scan_en),
    .gated_clk(pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    pilot_i_r <= pilot_i;
    pilot_q_r <= pilot_q;
    pilot_rot_r <= pilot_rot;
    pilot_chip_r <= pilot_chip;
    pilot_first_r <= pilot_first;
    pilot_slot_r <= pilot_slot;
  end

  clock_gate u_gate_request (
    .clk(core_clk),
    .enable(est_rd_en),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    est_rd_hist_r <= est_rd_hist;
    est_rd_addr_r <= est_rd_addr;
  end

  // pilot input stage
  logic [BEAM_GROUPS-1:0][DELAY_TAPS-1:0]                  tap_valid;
  logic [BEAM_GROUPS-1:0][DELAY_TAPS-1:0][GROUP_BEAMS-1:0] tap_first;
  logic [BEAM_GROUPS-1:0][DELAY_TAPS-1:0][GROUP_BEAMS-1:0] tap_sign;
  logic [BEAM_GROUPS-1:0][DELAY_TAPS-1:0][11:0]            tap_i;
  logic [BEAM_GROUPS-1:0][DELAY_TAPS-1:0][11:0]            tap_q;
  logic                                                    field_end;
  logic                                                    field_first;
  logic [3:0]                                              field_slot;

  slice_pilot_stage #(
    .GROUPS(BEAM_GROUPS)
  ) u_pilot_stage (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .slice_index(slice_index_r),
    .pilot_valid(pilot_valid_r),
    .pilot_i(pilot_i_r),
    .pilot_q(pilot_q_r),
    .pilot_rot(pilot_rot_r),
    .pilot_chip(pilot_chip_r),
    .pilot_first(pilot_first_r),
    .pilot_slot(pilot_slot_r),
    .tap_valid(tap_valid),
    .tap_first(tap_first),
    .tap_sign(tap_sign),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .field_end(field_end),
    .field_first(field_first),
    .field_slot(field_slot)
  );

  // accumulator array and dump chain
  logic                dump_next;
  logic [6:0]          dump_addr;
  logic [ACC_BITS-1:0] head_i;
  logic [ACC_BITS-1:0] head_q;
  logic                word_valid;
  logic [6:0]          word_addr;
  logic                word_last;
  logic [ACC_BITS-1:0] word_i;
  logic [ACC_BITS-1:0] word_q;
  logic                dump_first;
  logic [3:0]          dump_slot;

  slice_accumulator #(
    .GROUPS(BEAM_GROUPS)
  ) u_accumulator (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .tap_valid(tap_valid),
    .tap_first(tap_first),
    .tap_sign(tap_sign),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .dump_next(dump_next),
    .head_i(head_i),
    .head_q(head_q)
  );

  slice_dump u_dump (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .field_end(field_end),
    .field_first(field_first),
    .field_slot(field_slot),
    .head_i(head_i),
    .head_q(head_q),
    .dump_next(dump_next),
    .dump_addr(dump_addr),
    .word_valid(word_valid),
    .word_addr(word_addr),
    .word_last(word_last),
    .word_i(word_i),
    .word_q(word_q),
    .dump_first(dump_first),
    .dump_slot(dump_slot)
  );

  // superframe sums
  logic        sum_read;
  logic [6:0]  sum_addr;
  logic        sum_return;
  logic [47:0] sum_word;

  slice_sum_update u_sum_update (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .sum_shift(sum_shift_r),
    .dump_read(dump_next),
    .dump_addr(dump_addr),
    .est_read(sum_read),
    .est_addr(sum_addr),
    .word_valid(word_valid),
    .word_addr(word_addr),
    .word_last(word_last),
    .word_i(word_i),
    .word_q(word_q),
    .dump_first(dump_first),
    .read_return(sum_return),
    .read_word(sum_word),
    .dump_done(stat_dump_done)
  );

  // field history
  logic                  hist_read;
  logic [3:0]            hist_slot;
  logic [6:0]            hist_word;
  logic [7:0]            macro_busy;
  logic [3:0]            hist_return;
  logic [3:0][37:0]      hist_data;

  slice_history u_history (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .write(word_valid),
    .write_slot(dump_slot),
    .write_word(word_addr),
    .write_i(word_i),
    .write_q(word_q),
    .read(hist_read),
    .read_slot(hist_slot),
    .read_word(hist_word),
    .macro_busy(macro_busy),
    .return_valid(hist_return),
    .return_data(hist_data)
  );

  // estimate reader
  slice_reader u_reader (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .request(est_rd_en_r),
    .request_hist(est_rd_hist_r),
    .request_addr(est_rd_addr_r),
    .macro_busy(macro_busy),
    .sum_read(sum_read),
    .sum_addr(sum_addr),
    .hist_read(hist_read),
    .hist_slot(hist_slot),
    .hist_word(hist_word),
    .sum_return(sum_return),
    .sum_word(sum_word),
    .hist_return(hist_return),
    .hist_data(hist_data),
    .rd_valid(est_rd_valid),
    .rd_data(est_rd_data)
  );

  // spare flag
  // the register must stay through synthesis although it holds 0, because the top times its path
  // from est_spare in both revisions. the ECO drives spare_flag from the sticky overflow flag.
  logic spare_flag;
  (* keep *) logic spare;

  assign spare_flag = 1'b0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      spare <= 1'b0;
    end else begin
      spare <= spare_flag;
    end
  end

  assign est_spare = spare;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
