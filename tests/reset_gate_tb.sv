`timescale 1ns/1ps

module reset_gate_tb;

  import flatfish_pkg::*;

  localparam int DATA_SYMBOLS = 40;
  localparam int PAUSE_CYCLES = 60;
  localparam int RESET_CYCLES = 6;

  // clock
  real period_ns = 0.6779;
  logic core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // a QPSK point turned by 30 degrees, so every data symbol drives the integrator the same way
  localparam logic signed [11:0] POINT = 12'sd1144;
  localparam logic signed [11:0] TURNED_I = 12'sd422;
  localparam logic signed [11:0] TURNED_Q = 12'sd1553;

  logic              ctl_reset = 1'b1;
  logic              sym_valid = 1'b0;
  logic [11:0]       sym_i = '0;
  logic [11:0]       sym_q = '0;
  logic [1:0]        sym_kind = KIND_HEADER;
  logic              sym_sof = 1'b0;
  logic [DELAY_TAPS*24-1:0] eq_taps;
  logic [23:0]       stat_freq;

  always_comb begin
    eq_taps = '0;
    eq_taps[11:0] = 12'd1024;
  end

  demod u_demod (
    .core_clk(core_clk),
    .ctl_reset(ctl_reset),
    .sym_valid(sym_valid),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_kind(sym_kind),
    .sym_rot(2'd0),
    .sym_sof(sym_sof),
    .ctl_modcod(MOD_QPSK),
    .ctl_llr_shift(4'd10),
    .ctl_kp_shift(4'd15),
    .ctl_ki_shift(5'd4),
    .ctl_ambig_en(1'b0),
    .ctl_eq_taps(eq_taps),
    .llr_valid(),
    .llr_data(),
    .llr_bits(),
    .llr_sof(),
    .llr_credit(1'b0),
    .stat_freq(stat_freq),
    .stat_overflow(),
    .stat_credit_error(),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out()
  );

  task automatic send(input logic sof, input logic [1:0] kind, input logic [11:0] i, input logic [11:0] q);
    sym_valid <= 1'b1;
    sym_sof <= sof;
    sym_kind <= kind;
    sym_i <= i;
    sym_q <= q;
    @(posedge core_clk);
    sym_valid <= 1'b0;
    sym_sof <= 1'b0;
  endtask

  // stat_freq takes the mean phase step of the span between two marked symbols, and a span of header
  // symbols alone steps by the integrator only, so the second mark shows it
  task automatic show_integrator(output logic [23:0] value);
    for (int span = 0; span < 2; span++) begin
      send(1'b1, KIND_HEADER, POINT, POINT);
      for (int symbol = 0; symbol < 16; symbol++) begin
        send(1'b0, KIND_HEADER, POINT, POINT);
      end
    end
    repeat (40) @(posedge core_clk);
    value = stat_freq;
  endtask

  int unsigned error_count = 0;
  logic [23:0] before_reset;
  logic [23:0] after_reset;

  initial begin
    repeat (8) @(posedge core_clk);
    ctl_reset <= 1'b0;
    repeat (8) @(posedge core_clk);

    // drive the integrator away from zero
    send(1'b1, KIND_HEADER, POINT, POINT);
    for (int symbol = 0; symbol < DATA_SYMBOLS; symbol++) begin
      send(1'b0, KIND_DATA, TURNED_I, TURNED_Q);
    end
    for (int symbol = 0; symbol < 16; symbol++) begin
      send(1'b0, KIND_PILOT, POINT, POINT);
    end
    show_integrator(before_reset);
    $display("reset gate: integrator %h before the reset", before_reset);
    if (before_reset === '0) begin
      error_count++;
      $display("ERROR: the integrator never left zero, so the check shows nothing");
    end

    // no symbol arrives, so every stage's clock gate is closed when the reset comes
    repeat (PAUSE_CYCLES) @(posedge core_clk);
    ctl_reset <= 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    ctl_reset <= 1'b0;
    repeat (8) @(posedge core_clk);

    show_integrator(after_reset);
    $display("reset gate: integrator %h after a reset with the stream stopped", after_reset);
    if (after_reset !== '0) begin
      error_count++;
      $display("ERROR: the integrator kept %h through the reset", after_reset);
    end

    if (error_count != 0) begin
      $display("RESET GATE FAIL");
      $error("reset gate check failed");
    end else begin
      $display("RESET GATE PASS");
    end
    $finish;
  end

endmodule
