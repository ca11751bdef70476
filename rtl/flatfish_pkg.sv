package flatfish_pkg;

  // sizing
  localparam int DELAY_TAPS = 8;
  localparam int BEAMS_PER_SLICE = 16;
  localparam int FIELD_WORDS = BEAMS_PER_SLICE * DELAY_TAPS;
  localparam int SLICES = 4;

  // formats
  localparam int SAMPLE_BITS = 12;
  localparam int FIELD_CHIPS = 64;
  localparam int SOSF_LEN = 270;
  localparam int ACC_BITS = 19;
  localparam int SUM_BITS = 24;
  localparam int PHASE_BITS = 24;
  localparam int LLR_BITS = 6;
  localparam int LLR_CREDITS = 64;
  localparam int HIST_SLOTS = 16;

  // symbol kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_PILOT = 2'd1;
  localparam logic [1:0] KIND_SOSF = 2'd2;
  localparam logic [1:0] KIND_HEADER = 2'd3;

  // modulations
  localparam logic [2:0] MOD_QPSK = 3'd0;
  localparam logic [2:0] MOD_8PSK = 3'd1;
  localparam logic [2:0] MOD_16APSK = 3'd2;
  localparam logic [2:0] MOD_32APSK = 3'd3;
  localparam logic [2:0] MOD_64APSK = 3'd4;

  // SOSF symbol k of index i is negative where row and column of the Walsh-Hadamard matrix have odd parity,
  // with columns 1 to 14 of row i mod 16 for the padding symbols from k = 256
  function automatic logic sosf_negative(input logic [7:0] index, input logic [8:0] symbol);
    logic [7:0] row;
    logic [7:0] column;
    row = symbol[8] ? {4'd0, index[3:0]} : index;
    column = symbol[8] ? {4'd0, symbol[3:0] + 4'd1} : symbol[7:0];
    return ^(row & column);
  endfunction

endpackage
