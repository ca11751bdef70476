module demod_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  // three rows to two, modulo 2^WIDTH
  // demod_equalizer repeats this grouping to find the constant bits of its rows
  localparam int GROUPS = ROWS / 3;
  localparam int NEXT_ROWS = ROWS - GROUPS;

  if (ROWS <= OUT_ROWS) begin : g_done
    for (genvar r = 0; r < OUT_ROWS; r++) begin : g_row
      if (r < ROWS) begin : g_pass
        assign reduced[r] = rows[r];
      end else begin : g_zero
        assign reduced[r] = '0;
      end
    end
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign next_rows[2*g] = a ^ b ^ c;
      assign next_rows[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_carry_over
      assign next_rows[r - GROUPS] = rows[r];
    end

    demod_csa_tree #(
      .ROWS(NEXT_ROWS),
      .WIDTH(WIDTH),
      .OUT_ROWS(OUT_ROWS)
    ) u_next (
      .rows(next_rows),
      .reduced(reduced)
    );
  end

endmodule
