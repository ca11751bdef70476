module demod_llr_output
  import flatfish_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [35:0] word_data,
  input  logic [2:0]  word_bits,
  input  logic        word_sof,
  input  logic        take,
  input  logic        llr_credit,
  output logic        credit_available,
  output logic        llr_valid,
  output logic [35:0] llr_data,
  output logic [2:0]  llr_bits,
  output logic        llr_sof,
  output logic        stat_credit_error
);

  localparam logic [6:0] CREDITS = 7'(LLR_CREDITS);

  // credit count, back at 64 whenever the core leaves reset
  logic       credit_pin;
  logic [6:0] credits;
  logic       ignored;

  assign ignored = credit_pin & ~take & (credits == CREDITS);
  assign credit_available = credits != 7'd0;

  always_ff @(posedge clk) begin
    credit_pin <= llr_credit;
    if (reset) begin
      credits <= CREDITS;
      stat_credit_error <= 1'b0;
    end else begin
      if (~ignored) begin
        credits <= credits + 7'(credit_pin) - 7'(take);
      end
      stat_credit_error <= ignored;
    end
  end

  // output registers, cleared in reset so that the pins are never unknown
  logic word_clk;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_valid | reset),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (reset) begin
      llr_data <= '0;
      llr_bits <= '0;
      llr_sof <= 1'b0;
    end else begin
      llr_data <= word_data;
      llr_bits <= word_bits;
      llr_sof <= word_sof;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= word_valid;
    end
  end

endmodule
