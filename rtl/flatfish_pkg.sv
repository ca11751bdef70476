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

endpackage
