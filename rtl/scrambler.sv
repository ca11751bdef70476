module scrambler (
  input  logic        clk,
  input  logic        scan_en,

  input  logic [17:0] seed,
  input  logic        restart,
  input  logic        advance,
  output logic [1:0]  rotation
);

  localparam logic [17:0] Y_START = 18'h3FFFF;
  localparam logic [17:0] Y_STEPPED = {^{Y_START[0], Y_START[5], Y_START[7], Y_START[10]}, Y_START[17:1]};

  logic [17:0] x;
  logic [17:0] y;
  logic [17:0] x_now;
  logic [17:0] y_now;
  logic z;
  logic zq;

  // a restart takes effect for the symbol that it comes with
  assign x_now = restart ? seed : x;
  assign y_now = restart ? Y_START : y;

  assign z = x_now[0] ^ y_now[0];
  assign zq = x_now[4] ^ x_now[6] ^ x_now[15] ^ y_now[5] ^ y_now[6] ^ y_now[8] ^ y_now[9] ^ y_now[10]
            ^ y_now[11] ^ y_now[12] ^ y_now[13] ^ y_now[14] ^ y_now[15];
  assign rotation = {zq, z};

  logic state_clk;

  clock_gate u_state_gate (
    .clk(clk),
    .enable(restart | advance),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  // outside a restart the gate opens only to advance
  always_ff @(posedge state_clk) begin
    if (restart) begin
      x <= advance ? {seed[0] ^ seed[7], seed[17:1]} : seed;
      y <= advance ? Y_STEPPED : Y_START;
    end else begin
      x <= {x[0] ^ x[7], x[17:1]};
      y <= {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]};
    end
  end

endmodule
