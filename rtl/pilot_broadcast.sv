module pilot_broadcast
  import flatfish_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   ramp_en,
  input  logic [23:0]            stat_freq,

  input  logic                   tag_forward,
  input  logic                   tag_first_pilot,
  input  logic                   tag_pilot_valid,
  input  logic [11:0]            tagged_i,
  input  logic [11:0]            tagged_q,
  input  logic [1:0]             tag_pilot_rot,
  input  logic [6:0]             tag_chip,
  input  logic                   tag_first,
  input  logic [3:0]             tag_slot,

  output logic [SLICES-1:0]      pilot_valid,
  output logic [SLICES-1:0][11:0] pilot_i,
  output logic [SLICES-1:0][11:0] pilot_q,
  output logic [SLICES-1:0][1:0] pilot_rot,
  output logic [SLICES-1:0][6:0] pilot_chip,
  output logic [SLICES-1:0]      pilot_first,
  output logic [SLICES-1:0][3:0] pilot_slot
);

  // must equal LATENCY in the derotator
  localparam int DEROTATOR_LATENCY = 3;
  localparam int TAG_BITS = 1 + 24 + 2 + 7 + 1 + 4;

  // frequency ramp, restarted at the first pilot symbol of each superframe
  logic [23:0] ramp_phase;
  logic [23:0] ramp_step;
  logic [23:0] phase_now;
  logic ramp_clk;

  assign phase_now = tag_first_pilot ? 24'd0 : ramp_phase;

  clock_gate u_ramp_gate (
    .clk(clk),
    .enable(tag_forward),
    .test_enable(scan_en),
    .gated_clk(ramp_clk)
  );

  always_ff @(posedge ramp_clk) begin
    if (tag_first_pilot) begin
      ramp_phase <= stat_freq;
      ramp_step <= stat_freq;
    end else begin
      ramp_phase <= ramp_phase + ramp_step;
    end
  end

  // derotator input
  logic        input_valid;
  logic        input_ramp;
  logic [11:0] input_i;
  logic [11:0] input_q;
  logic [23:0] input_phase;
  logic [1:0]  input_rot;
  logic [6:0]  input_chip;
  logic        input_first;
  logic [3:0]  input_slot;
  logic input_clk;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(tag_pilot_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= tag_pilot_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_ramp <= ramp_en;
    input_i <= tagged_i;
    input_q <= tagged_q;
    input_phase <= phase_now;
    input_rot <= tag_pilot_rot;
    input_chip <= tag_chip;
    input_first <= tag_first;
    input_slot <= tag_slot;
  end

  logic [11:0] ramped_i;
  logic [11:0] ramped_q;

  derotator u_ramp_derotator (
    .clk(clk),
    .advance(1'b1),
    .in_i(input_i),
    .in_q(input_q),
    .phase(input_phase),
    .out_i(ramped_i),
    .out_q(ramped_q)
  );

  // tags beside the derotator
  logic [DEROTATOR_LATENCY:0] delay_valid;
  logic [TAG_BITS-1:0] delay_tags [DEROTATOR_LATENCY+1];

  assign delay_valid[0] = input_valid;
  assign delay_tags[0] = {input_ramp, input_i, input_q, input_rot, input_chip, input_first, input_slot};

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid[DEROTATOR_LATENCY:1] <= '0;
    end else begin
      delay_valid[DEROTATOR_LATENCY:1] <= delay_valid[DEROTATOR_LATENCY-1:0];
    end
  end

  for (genvar n = 1; n <= DEROTATOR_LATENCY; n++) begin : g_delay
    logic [TAG_BITS-1:0] tags;
    logic tags_clk;

    clock_gate u_delay_gate (
      .clk(clk),
      .enable(delay_valid[n-1]),
      .test_enable(scan_en),
      .gated_clk(tags_clk)
    );

    always_ff @(posedge tags_clk) begin
      tags <= delay_tags[n-1];
    end

    assign delay_tags[n] = tags;
  end

  // one bus register per slice, placed at its pins
  logic        out_ramp;
  logic [11:0] out_raw_i;
  logic [11:0] out_raw_q;
  logic [1:0]  out_rot;
  logic [6:0]  out_chip;
  logic        out_first;
  logic [3:0]  out_slot;

  assign {out_ramp, out_raw_i, out_raw_q, out_rot, out_chip, out_first, out_slot} = delay_tags[DEROTATOR_LATENCY];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic        bus_valid;
    logic [11:0] bus_i;
    logic [11:0] bus_q;
    logic [1:0]  bus_rot;
    logic [6:0]  bus_chip;
    logic        bus_first;
    logic [3:0]  bus_slot;
    logic bus_clk;

    clock_gate u_bus_gate (
      .clk(clk),
      .enable(delay_valid[DEROTATOR_LATENCY]),
      .test_enable(scan_en),
      .gated_clk(bus_clk)
    );

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        bus_valid <= 1'b0;
      end else begin
        bus_valid <= delay_valid[DEROTATOR_LATENCY];
      end
    end

    (* keep *)
    always_ff @(posedge bus_clk) begin
      bus_i <= out_ramp ? ramped_i : out_raw_i;
      bus_q <= out_ramp ? ramped_q : out_raw_q;
      bus_rot <= out_rot;
      bus_chip <= out_chip;
      bus_first <= out_first;
      bus_slot <= out_slot;
    end

    assign pilot_valid[s] = bus_valid;
    assign pilot_i[s] = bus_i;
    assign pilot_q[s] = bus_q;
    assign pilot_rot[s] = bus_rot;
    assign pilot_chip[s] = bus_chip;
    assign pilot_first[s] = bus_first;
    assign pilot_slot[s] = bus_slot;
  end

endmodule
