// the kit's Verilog models exist for RVT cells only, so the LVT clock gate of rtl/clock_gate.sv is
// simulated as its RVT twin, which the check scripts read from the kit
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK(GCLK),
    .ENA(ENA),
    .SE(SE),
    .CLK(CLK)
  );

endmodule
