module sticky_flags (
  input  logic       clk,
  input  logic       reset,
  input  logic       cfg_reset,

  input  logic [5:0] set,
  input  logic       clear_toggle,
  input  logic [5:0] clear_mask,
  output logic [5:0] sticky
);

  logic clear_seen;
  logic clear_arrived;
  logic [5:0] cleared;

  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  // a toggle moved by a cfg reset is not a request
  assign clear_arrived = (clear_toggle ^ clear_seen) & ~cfg_reset;
  assign cleared = clear_arrived ? clear_mask : 6'd0;

  // a set in the cycle of a clear wins
  always_ff @(posedge clk) begin
    if (reset) begin
      sticky <= 6'd0;
    end else begin
      sticky <= (sticky & ~cleared) | set;
    end
  end

endmodule
