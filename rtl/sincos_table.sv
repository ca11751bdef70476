module sincos_table (
  input  logic [8:0]  angle,
  output logic [10:0] cos_magnitude,
  output logic [10:0] sin_magnitude,
  output logic        cos_negative,
  output logic        sin_negative
);

  `include "demod_tables.svh"

  logic [1:0]  quadrant;
  logic [6:0]  index;
  logic [10:0] near;
  logic [10:0] far;

  assign quadrant = angle[8:7];
  assign index = angle[6:0];
  assign near = quarter_cosine(index);
  assign far = quarter_sine(index);

  // odd quadrants swap the two quarter-wave reads
  assign cos_magnitude = quadrant[0] ? far : near;
  assign sin_magnitude = quadrant[0] ? near : far;
  assign cos_negative = quadrant[1] ^ quadrant[0];
  assign sin_negative = quadrant[1];

endmodule
