`timescale 1ns/1ps

module corr_slice_tb;

  import flatfish_pkg::*;

  localparam int LAST_CHIP = FIELD_CHIPS + DELAY_TAPS - 2;
  localparam int RETURN_EDGES = 4;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int ERROR_LIMIT = 10;
  localparam int NO_RESET = 100;

  // clock
  real period_ns = 0.6779;
  logic core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // design under test
  logic        ctl_reset = 1'b1;
  logic [1:0]  slice_index = 2'd0;
  logic        pilot_valid = 1'b0;
  logic [11:0] pilot_i = '0;
  logic [11:0] pilot_q = '0;
  logic [1:0]  pilot_rot = '0;
  logic [6:0]  pilot_chip = '0;
  logic        pilot_first = 1'b0;
  logic [3:0]  pilot_slot = '0;
  logic [3:0]  ctl_sum_shift = 4'd3;
  logic        est_rd_en = 1'b0;
  logic        est_rd_hist = 1'b0;
  logic [10:0] est_rd_addr = '0;
  logic        est_rd_valid;
  logic [63:0] est_rd_data;
  logic        est_spare;
  logic        stat_dump_done;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  corr_slice dut (
    .core_clk       (core_clk),
    .ctl_reset      (ctl_reset),
    .slice_index    (slice_index),
    .pilot_valid    (pilot_valid),
    .pilot_i        (pilot_i),
    .pilot_q        (pilot_q),
    .pilot_rot      (pilot_rot),
    .pilot_chip     (pilot_chip),
    .pilot_first    (pilot_first),
    .pilot_slot     (pilot_slot),
    .ctl_sum_shift  (ctl_sum_shift),
    .est_rd_en      (est_rd_en),
    .est_rd_hist    (est_rd_hist),
    .est_rd_addr    (est_rd_addr),
    .est_rd_valid   (est_rd_valid),
    .est_rd_data    (est_rd_data),
    .est_spare      (est_spare),
    .stat_dump_done (stat_dump_done),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  // inputs are driven and outputs sampled at the falling edge, so that cycle c there lies between
  // rising edges c and c + 1
  int unsigned cycle = 0;
  int unsigned error_count = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;
  logic [31:0] random_state = 32'h1;

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    if (finished) return;
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // expected results of the specification
  int field_i [HIST_SLOTS][FIELD_WORDS];
  int field_q [HIST_SLOTS][FIELD_WORDS];
  bit slot_written [HIST_SLOTS];
  int sum_i [FIELD_WORDS];
  int sum_q [FIELD_WORDS];

  function automatic int negate_saturated(int value);
    return (value == -2048) ? 2047 : -value;
  endfunction

  // removing r quarter turns is a rotation by (4 - r) mod 4
  function automatic void remove_rotation(input int re, input int im, input logic [1:0] turns,
                                          output int out_re, output int out_im);
    case (2'(4 - turns))
      2'd0: begin out_re = re; out_im = im; end
      2'd1: begin out_re = negate_saturated(im); out_im = re; end
      2'd2: begin out_re = negate_saturated(re); out_im = negate_saturated(im); end
      default: begin out_re = im; out_im = negate_saturated(re); end
    endcase
  endfunction

  function automatic int wrap_24(int value);
    return int'(signed'(24'(value)));
  endfunction

  // field stimulus, and its accumulators and sums
  // The fields are computed at time 0 in a process without timing, and their loops are kept rolled,
  // because the C++ build of the coverage run fails on either otherwise.
  localparam int FIELDS = 9;

  int slots [FIELDS] = '{0, 1, 3, 4, 7, 9, 10, 12, 15};
  int chip_i [FIELDS][FIELD_CHIPS + DELAY_TAPS - 1];
  int chip_q [FIELDS][FIELD_CHIPS + DELAY_TAPS - 1];
  logic [1:0] chip_rot [FIELDS][FIELD_CHIPS];

  function automatic void prepare_field(int field);
    int slot = slots[field];
    bit first = (field == 0);

    for (int k = 0; k <= LAST_CHIP; k++) begin
      /*verilator unroll_disable*/
      chip_i[field][k] = int'(signed'(12'(next_random())));
      chip_q[field][k] = int'(signed'(12'(next_random())));
    end
    for (int j = 0; j < FIELD_CHIPS; j++) begin
      /*verilator unroll_disable*/
      chip_rot[field][j] = 2'(next_random());
    end

    // a full-scale negative sample, whose removed rotation saturates
    chip_i[field][3] = -2048;
    chip_q[field][40] = -2048;

    for (int local_beam = 0; local_beam < BEAMS_PER_SLICE; local_beam++) begin
      /*verilator unroll_disable*/
      for (int d = 0; d < DELAY_TAPS; d++) begin
        int word = local_beam * DELAY_TAPS + d;
        int beam = BEAMS_PER_SLICE * slice_index + local_beam;
        int acc_i = 0;
        int acc_q = 0;
        /*verilator unroll_disable*/
        for (int j = 0; j < FIELD_CHIPS; j++) begin
          int part_i;
          int part_q;
          /*verilator unroll_disable*/
          remove_rotation(chip_i[field][j + d], chip_q[field][j + d], chip_rot[field][j], part_i, part_q);
          if ($countones(beam & j) % 2 == 1) begin
            acc_i -= part_i;
            acc_q -= part_q;
          end else begin
            acc_i += part_i;
            acc_q += part_q;
          end
        end
        field_i[slot][word] = acc_i;
        field_q[slot][word] = acc_q;
        sum_i[word] = first ? (acc_i >>> ctl_sum_shift) : wrap_24(sum_i[word] + (acc_i >>> ctl_sum_shift));
        sum_q[word] = first ? (acc_q >>> ctl_sum_shift) : wrap_24(sum_q[word] + (acc_q >>> ctl_sum_shift));
      end
    end
    slot_written[slot] = 1'b1;
  endfunction

  int slice_option = 2;

  initial begin
    void'($value$plusargs("slice=%d", slice_option));
    slice_index = 2'(slice_option);
    random_state = 32'h1234_5678 ^ 32'(slice_index);
    for (int field = 0; field < FIELDS; field++) begin
      /*verilator unroll_disable*/
      prepare_field(field);
    end
  end

  task automatic send_field(int field);
    int dumps = 0;

    for (int k = 0; k <= LAST_CHIP; k++) begin
      @(negedge core_clk);
      pilot_valid = 1'b1;
      pilot_chip = 7'(k);
      pilot_i = 12'(chip_i[field][k]);
      pilot_q = 12'(chip_q[field][k]);
      pilot_rot = (k < FIELD_CHIPS) ? chip_rot[field][k] : 2'd0;
      pilot_first = (field == 0);
      pilot_slot = 4'(slots[field]);
    end
    @(negedge core_clk);
    pilot_valid = 1'b0;

    // one dump pulse for the field
    repeat (4 * FIELD_WORDS) begin
      @(negedge core_clk);
      if (stat_dump_done) dumps++;
    end
    if (dumps != 1) fail($sformatf("field of slot %0d gave %0d dump pulses, expected 1", slots[field], dumps));
  endtask

  // read returns, keyed by the falling edge at which each is expected
  logic [63:0] due_data [int unsigned];
  string due_name [int unsigned];

  always @(negedge core_clk) begin
    if (checking) begin
      if (due_data.exists(cycle)) begin
        if (est_rd_valid !== 1'b1) begin
          fail($sformatf("%s returned nothing", due_name[cycle]));
        end else if (est_rd_data !== due_data[cycle]) begin
          fail($sformatf("%s returned %h, expected %h", due_name[cycle], est_rd_data, due_data[cycle]));
        end
        due_data.delete(cycle);
        due_name.delete(cycle);
      end else if (est_rd_valid !== 1'b0) begin
        fail($sformatf("est_rd_valid is %b with no read due", est_rd_valid));
      end
      if (est_spare !== 1'b0) fail("est_spare is set");
      if (scan_out !== '0) fail("scan_out is not 0 with scan_en low");
    end
  end

  // The read is sampled at rising edge X, and its word is seen at the falling edge after X + 4. A reset of
  // reset_length cycles is placed from edge X + reset_offset.
  task automatic read(bit hist, int slot, int word, int reset_offset = NO_RESET, int reset_length = 1);
    int first_step;
    bit lost;

    first_step = (reset_offset < 0) ? reset_offset : 0;
    lost = (reset_offset != NO_RESET) && (reset_offset + reset_length - 1 >= 0) && (reset_offset <= 3);

    for (int step = first_step; step <= RETURN_EDGES + 1; step++) begin
      @(negedge core_clk);
      if (step == 0 && !lost && hist) begin
        due_data[cycle + 1 + RETURN_EDGES] = {32'(field_q[slot][word]), 32'(field_i[slot][word])};
        due_name[cycle + 1 + RETURN_EDGES] = $sformatf("history read of slot %0d word %0d", slot, word);
      end
      if (step == 0 && !lost && !hist) begin
        due_data[cycle + 1 + RETURN_EDGES] = {32'(sum_q[word]), 32'(sum_i[word])};
        due_name[cycle + 1 + RETURN_EDGES] = $sformatf("sum read of word %0d", word);
      end
      est_rd_en = (step == 0);
      est_rd_hist = hist;
      est_rd_addr = {4'(slot), 7'(word)};
      ctl_reset = (reset_offset != NO_RESET) && (step >= reset_offset) && (step < reset_offset + reset_length);
    end
  endtask

  // sequence
  int sweep_slot;
  int sweep_word;

  initial begin
    ctl_reset = 1'b1;
    repeat (8) @(negedge core_clk);
    ctl_reset = 1'b0;
    repeat (4) @(negedge core_clk);
    checking = 1'b1;

    // fields, the first one opening the superframe sums
    for (int field = 0; field < FIELDS; field++) send_field(field);

    // every written word
    for (int field = 0; field < FIELDS; field++) begin
      for (int word = 0; word < FIELD_WORDS; word++) read(1'b1, slots[field], word);
    end
    for (int word = 0; word < FIELD_WORDS; word++) read(1'b0, 0, word);

    // one-cycle resets around the request edge, on every history macro and the sum macro
    for (int macro = 0; macro < HIST_SLOTS / 2; macro++) begin
      sweep_slot = slot_written[2 * macro] ? 2 * macro : 2 * macro + 1;
      for (int offset = -1; offset <= 4; offset++) begin
        sweep_word = (5 * macro + 3 * offset + 7) % FIELD_WORDS;
        read(1'b1, sweep_slot, sweep_word, offset);
        read(1'b1, sweep_slot, sweep_word);
      end
    end
    for (int offset = -1; offset <= 4; offset++) begin
      read(1'b0, 0, 9 + offset, offset);
      read(1'b0, 0, 9 + offset);
    end

    // a longer reset from the edge after the request
    read(1'b1, 0, 21, 1, 4);
    read(1'b1, 0, 21);
    read(1'b0, 0, 21, 1, 4);
    read(1'b0, 0, 21);

    repeat (2 * RETURN_EDGES) @(negedge core_clk);

    finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail("watchdog");
    finished = 1'b1;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  always @(negedge core_clk) begin
    if (error_count >= ERROR_LIMIT && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    end
  end

endmodule
