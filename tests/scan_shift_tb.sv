`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam int PATTERN = 256;
  localparam real PERIOD_NS = 10.0;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int SHIFTS = longest_chain() + PATTERN;

  // shift clock, 100 MHz, on every clock port of the netlist
  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;

  always #(PERIOD_NS / 2.0) shift_clock = ~shift_clock;

  scan_harness u_harness (
    .shift_clock(shift_clock),
    .chain_in(chain_in),
    .chain_out(chain_out)
  );

  // every chain gets its own random stream for SHIFTS cycles, and before each rising edge the output
  // is sampled and the next input bit is set, so that bit k of the stream appears in sample k + LENGTH,
  // inverted when the chain has an odd number of inversions
  logic stream [CHAINS][SHIFTS];
  logic sample [CHAINS][SHIFTS];

  initial begin
    automatic int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (stream[chain, shift]) stream[chain][shift] = 1'($urandom);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample[chain][shift] = chain_out[chain];
        chain_in[chain] <= stream[chain][shift];
      end
    end
    check_chains();
    $finish;
  end

  // the shortest delay at which the output repeats the stream, -1 if none
  function automatic int measured_delay(int chain, bit inverted);
    for (int delay = 0; delay + PATTERN <= SHIFTS; delay++) begin
      bit agrees = 1'b1;
      for (int shift = delay; shift < SHIFTS && agrees; shift++) begin
        if (sample[chain][shift] !== (stream[chain][shift - delay] ^ inverted)) agrees = 1'b0;
      end
      if (agrees) return delay;
    end
    return -1;
  endfunction

  task automatic check_chains();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay = measured_delay(chain, INVERTING[chain]);
      int unknown = 0;
      for (int shift = LENGTH[chain]; shift < SHIFTS; shift++) begin
        if ($isunknown(sample[chain][shift])) unknown++;
      end
      if (delay == LENGTH[chain] && unknown == 0) begin
        $display("chain %0d: %0d flops, the pattern leaves after %0d shifts", chain, LENGTH[chain], delay);
      end else begin
        int opposite = measured_delay(chain, !INVERTING[chain]);
        failures++;
        if (delay >= 0) begin
          $display("ERROR: chain %0d has %0d flops, but the pattern leaves after %0d shifts", chain, LENGTH[chain], delay);
        end else if (opposite >= 0) begin
          $display("ERROR: chain %0d leaves inverted against its %0d flops, after %0d shifts", chain, LENGTH[chain],
                   opposite);
        end else begin
          $display("ERROR: chain %0d (%0d flops) never repeats the pattern, %0d unknown outputs after %0d shifts",
                   chain, LENGTH[chain], unknown, LENGTH[chain]);
        end
      end
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL");
      $error("%0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
  endtask

endmodule
