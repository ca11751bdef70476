module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic port_reset,
  output logic logic_reset
);

  logic synced_n;
  logic logic_reset_q;
  logic port_reset_q;

  sync_cell u_sync (
    .clk(clk),
    .data_in(rst_n_async),
    .data_out(synced_n)
  );

  // ports close a cycle before the logic enters reset and open a cycle after it leaves
  always_ff @(posedge clk) begin
    logic_reset_q <= ~synced_n;
    port_reset_q <= ~synced_n | logic_reset_q;
  end

  assign logic_reset = logic_reset_q;
  assign port_reset = port_reset_q | ~synced_n;

endmodule
