module slice_dump
  import flatfish_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                field_end,
  input  logic                field_first,
  input  logic [3:0]          field_slot,
  input  logic [ACC_BITS-1:0] head_i,
  input  logic [ACC_BITS-1:0] head_q,
  output logic                dump_next,
  output logic [6:0]          dump_addr,
  output logic                word_valid,
  output logic [6:0]          word_addr,
  output logic                word_last,
  output logic [ACC_BITS-1:0] word_i,
  output logic [ACC_BITS-1:0] word_q,
  output logic                dump_first,
  output logic [3:0]          dump_slot
);

  localparam logic [6:0] LAST_WORD = 7'(FIELD_WORDS - 1);

  // dump sequence
  // dump_next also requests the sum read of the word that reaches the head in the next cycle,
  // so the read data meets that word one stage after the word register.
  logic       dump_run;
  logic [6:0] dump_count;
  logic       count_clk;
  logic       field_clk;

  assign dump_next = field_end | (dump_run & (dump_count != LAST_WORD));
  assign dump_addr = field_end ? 7'd0 : dump_count + 7'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      dump_run <= 1'b0;
    end else begin
      dump_run <= dump_next;
    end
  end

  clock_gate u_gate_count (
    .clk(clk),
    .enable(dump_next),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    dump_count <= dump_addr;
  end

  clock_gate u_gate_field (
    .clk(clk),
    .enable(field_end),
    .test_enable(scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    dump_first <= field_first;
    dump_slot <= field_slot;
  end

  // word register toward the sum macro and the history
  logic word_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= dump_run;
    end
  end

  clock_gate u_gate_word (
    .clk(clk),
    .enable(dump_run),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_addr <= dump_count;
    word_last <= (dump_count == LAST_WORD);
    word_i <= head_i;
    word_q <= head_q;
  end

endmodule
