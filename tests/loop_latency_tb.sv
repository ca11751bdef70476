`timescale 1ns/1ps

module loop_latency_tb;

  import flatfish_pkg::*;

  localparam int DATA_SYMBOLS = 48;
  localparam int CHANGED = 24;
  localparam int TRAILING_PILOTS = 32;
  localparam int PATHS = 2;
  localparam int TIMEOUT_CYCLES = 2000;

  // path settings
  // each path is opened alone, KP_SHIFT 0 with KI_SHIFT 23 for the proportional path and KP_SHIFT 15
  // with KI_SHIFT 0 for the integrator, whose proportional share (19 LSBs of theta) stays below the
  // table step of 2^15
  localparam logic [3:0] KP_SHIFT [PATHS] = '{4'd0, 4'd15};
  localparam logic [4:0] KI_SHIFT [PATHS] = '{5'd23, 5'd0};
  localparam int EXPECTED_DELAY [PATHS] = '{9, 10};
  localparam string PATH_NAME [PATHS] = '{"proportional", "integral"};

  // clock
  real period_ns = 0.6779;
  logic core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // symbols
  // data symbols are the QPSK point (71, 71) scaled by 16 and set in the middle of its 16-wide bin, so
  // that the derotator's output at theta = 0 truncates back to the point and the phase error is exactly
  // zero, and the loop rests until symbol CHANGED, which the second copy of each pair receives turned by
  // 30 degrees counterclockwise (phase error +5041)
  localparam logic signed [11:0] POINT = 12'sd1144;
  localparam logic signed [11:0] TURNED_I = 12'sd422;
  localparam logic signed [11:0] TURNED_Q = 12'sd1553;

  logic              ctl_reset = 1'b1;
  logic              sym_valid = 1'b0;
  logic [11:0]       sym_i [2];
  logic [11:0]       sym_q [2];
  logic [1:0]        sym_kind = KIND_HEADER;
  logic              sym_sof = 1'b0;
  logic [DELAY_TAPS*24-1:0] eq_taps;

  // tap 0 is 1.0 and the others are zero, so that a symbol reaches only its own equalizer output
  always_comb begin
    eq_taps = '0;
    eq_taps[11:0] = 12'd1024;
  end

  // two copies for each path, the second with the turned symbol
  logic        llr_valid [PATHS][2];
  logic [35:0] llr_data [PATHS][2];
  logic [2:0]  llr_bits [PATHS][2];

  for (genvar path = 0; path < PATHS; path++) begin : g_path
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      demod u_demod (
        .core_clk(core_clk),
        .ctl_reset(ctl_reset),
        .sym_valid(sym_valid),
        .sym_i(sym_i[copy]),
        .sym_q(sym_q[copy]),
        .sym_kind(sym_kind),
        .sym_rot(2'd0),
        .sym_sof(sym_sof),
        .ctl_modcod(MOD_QPSK),
        .ctl_llr_shift(4'd10),
        .ctl_kp_shift(KP_SHIFT[path]),
        .ctl_ki_shift(KI_SHIFT[path]),
        .ctl_ambig_en(1'b0),
        .ctl_eq_taps(eq_taps),
        .llr_valid(llr_valid[path][copy]),
        .llr_data(llr_data[path][copy]),
        .llr_bits(llr_bits[path][copy]),
        .llr_sof(),
        .llr_credit(1'b0),
        .stat_freq(),
        .stat_overflow(),
        .stat_credit_error(),
        .scan_en(1'b0),
        .scan_in(4'd0),
        .scan_out()
      );
    end
  end

  // one symbol a cycle: the marked header symbol, the data symbols, then pilots
  initial begin
    sym_i[0] = '0;
    sym_q[0] = '0;
    sym_i[1] = '0;
    sym_q[1] = '0;
    repeat (8) @(posedge core_clk);
    ctl_reset <= 1'b0;
    repeat (8) @(posedge core_clk);
    sym_valid <= 1'b1;
    sym_sof <= 1'b1;
    sym_kind <= KIND_HEADER;
    foreach (sym_i[copy]) begin
      sym_i[copy] <= POINT;
      sym_q[copy] <= POINT;
    end
    for (int symbol = 0; symbol < DATA_SYMBOLS; symbol++) begin
      @(posedge core_clk);
      sym_sof <= 1'b0;
      sym_kind <= KIND_DATA;
      sym_i[0] <= POINT;
      sym_q[0] <= POINT;
      sym_i[1] <= symbol == CHANGED ? TURNED_I : POINT;
      sym_q[1] <= symbol == CHANGED ? TURNED_Q : POINT;
    end
    for (int symbol = 0; symbol < TRAILING_PILOTS; symbol++) begin
      @(posedge core_clk);
      sym_kind <= KIND_PILOT;
      sym_i[0] <= POINT;
      sym_q[0] <= POINT;
      sym_i[1] <= POINT;
      sym_q[1] <= POINT;
    end
    @(posedge core_clk);
    sym_valid <= 1'b0;
  end

  // LLR words, one for each data symbol in order
  logic [38:0] words [PATHS][2][$];

  always @(posedge core_clk) begin
    for (int path = 0; path < PATHS; path++) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (llr_valid[path][copy] === 1'b1) words[path][copy].push_back({llr_bits[path][copy], llr_data[path][copy]});
      end
    end
  end

  function automatic bit all_words_in();
    for (int path = 0; path < PATHS; path++) begin
      for (int copy = 0; copy < 2; copy++) begin
        if (words[path][copy].size() < DATA_SYMBOLS) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // verdict
  int unsigned error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR: %s", message);
  endfunction

  initial begin
    automatic int unsigned waited = 0;
    while (waited < TIMEOUT_CYCLES && !all_words_in()) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (20) @(posedge core_clk);

    for (int path = 0; path < PATHS; path++) begin
      automatic int first_difference = -1;
      automatic bit complete = 1'b1;
      for (int copy = 0; copy < 2; copy++) begin
        if (words[path][copy].size() != DATA_SYMBOLS) begin
          fail($sformatf("%s copy %0d gave %0d LLR words for %0d data symbols", PATH_NAME[path], copy,
                         words[path][copy].size(), DATA_SYMBOLS));
          complete = 1'b0;
        end
      end
      if (!complete) continue;
      for (int symbol = 0; symbol < DATA_SYMBOLS; symbol++) begin
        if (symbol != CHANGED && first_difference < 0 && words[path][0][symbol] !== words[path][1][symbol]) begin
          first_difference = symbol;
        end
      end
      if (first_difference < 0) begin
        fail($sformatf("%s path: no LLR changed after symbol %0d", PATH_NAME[path], CHANGED));
      end else begin
        $display("loop latency: %s path, the change of symbol %0d is first seen at symbol %0d, %0d symbols later (%h against %h)",
                 PATH_NAME[path], CHANGED, first_difference, first_difference - CHANGED,
                 words[path][1][first_difference], words[path][0][first_difference]);
        if (first_difference - CHANGED != EXPECTED_DELAY[path]) begin
          fail($sformatf("%s path: latency of %0d symbols, the specification gives %0d", PATH_NAME[path],
                         first_difference - CHANGED, EXPECTED_DELAY[path]));
        end
      end
    end

    if (error_count != 0) begin
      $display("LOOP LATENCY FAIL");
      $error("loop latency check failed");
    end else begin
      $display("LOOP LATENCY PASS");
    end
    $finish;
  end

endmodule
