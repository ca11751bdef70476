module llr_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,

  input  logic        demod_valid,
  input  logic [35:0] demod_data,
  input  logic [2:0]  demod_bits,
  input  logic        demod_sof,
  output logic        demod_credit,

  output logic        llr_valid,
  output logic [35:0] llr_data,
  output logic [2:0]  llr_bits,
  output logic        llr_sof,
  input  logic        llr_credit
);

  logic word_valid;
  logic word_clk;

  assign llr_valid = word_valid & ~port_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      demod_credit <= 1'b0;
    end else begin
      word_valid <= demod_valid;
      demod_credit <= llr_credit;
    end
  end

  clock_gate u_word_gate (
    .clk(clk),
    .enable(demod_valid | reset),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    llr_data <= demod_data;
    if (reset) begin
      llr_bits <= 3'd0;
      llr_sof <= 1'b0;
    end else begin
      llr_bits <= demod_bits;
      llr_sof <= demod_sof;
    end
  end

endmodule
