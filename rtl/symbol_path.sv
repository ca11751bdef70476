module symbol_path (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        sym_valid,
  input  logic [11:0] sym_i,
  input  logic [11:0] sym_q,
  output logic        in_valid,
  output logic [11:0] in_i,
  output logic [11:0] in_q,

  input  logic        timed_valid,
  input  logic [11:0] timed_i,
  input  logic [11:0] timed_q,
  output logic [11:0] tagged_i,
  output logic [11:0] tagged_q,

  input  logic        tag_forward,
  input  logic [1:0]  tag_kind,
  input  logic [1:0]  tag_rot,
  input  logic        tag_sof,
  output logic        demod_valid,
  output logic [11:0] demod_i,
  output logic [11:0] demod_q,
  output logic [1:0]  demod_kind,
  output logic [1:0]  demod_rot,
  output logic        demod_sof
);

  // west edge input register
  logic input_clk;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(sym_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= sym_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    in_i <= sym_i;
    in_q <= sym_q;
  end

  // samples beside the tags
  logic tagged_clk;

  clock_gate u_tagged_gate (
    .clk(clk),
    .enable(timed_valid),
    .test_enable(scan_en),
    .gated_clk(tagged_clk)
  );

  always_ff @(posedge tagged_clk) begin
    tagged_i <= timed_i;
    tagged_q <= timed_q;
  end

  // register at the demod pins
  logic demod_clk;

  clock_gate u_demod_gate (
    .clk(clk),
    .enable(tag_forward),
    .test_enable(scan_en),
    .gated_clk(demod_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      demod_valid <= 1'b0;
    end else begin
      demod_valid <= tag_forward;
    end
  end

  always_ff @(posedge demod_clk) begin
    demod_i <= tagged_i;
    demod_q <= tagged_q;
    demod_kind <= tag_kind;
    demod_rot <= tag_rot;
    demod_sof <= tag_sof;
  end

endmodule
