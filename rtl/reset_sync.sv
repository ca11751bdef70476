module reset_sync #(
  parameter int PORTS = 1
) (
  input  logic             clk,
  input  logic             rst_n_async,
  output logic [PORTS-1:0] port_reset,
  output logic             logic_reset
);

  logic synced_n;
  logic request;
  logic logic_reset_q;

  sync_cell u_sync (
    .clk(clk),
    .data_in(rst_n_async),
    .data_out(synced_n)
  );

  always_ff @(posedge clk) begin
    request <= ~synced_n;
    logic_reset_q <= request;
  end

  assign logic_reset = logic_reset_q;

  // ports close a cycle before the logic enters reset and open a cycle after it leaves;
  // one register per port group, so that each edge has its own driver
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    (* keep *) logic port_reset_q;

    always_ff @(posedge clk) begin
      port_reset_q <= ~synced_n | request | logic_reset_q;
    end

    assign port_reset[p] = port_reset_q;
  end

endmodule
