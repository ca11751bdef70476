module sof_sync
  import flatfish_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [11:0]            in_i,
  input  logic [11:0]            in_q,

  input  logic [2*SOSF_LEN-1:0]  expect_negative,
  input  logic                   coefficient_restart,
  input  logic [10:0]            sync_threshold,
  input  logic [3:0]             sync_miss_limit,
  input  logic                   at_check,

  output logic                   out_valid,
  output logic [11:0]            out_i,
  output logic [11:0]            out_q,
  output logic                   locked,
  output logic                   lock_acquire,
  output logic                   lock_lost
);

  // the window takes one cycle and the correlation six more
  localparam int LATENCY = 7;
  localparam int GROUP = 6;
  localparam int GROUPS = SOSF_LEN / GROUP;
  localparam int BLOCK = 5;
  localparam int BLOCKS = GROUPS / BLOCK;
  localparam int PARTS = 3;

  // sign window, oldest symbol at index 0
  logic [SOSF_LEN-1:0] window_i;
  logic [SOSF_LEN-1:0] window_q;
  logic window_clk;

  clock_gate u_window_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_i <= {in_i[11], window_i[SOSF_LEN-1:1]};
    window_q <= {in_q[11], window_q[SOSF_LEN-1:1]};
  end

  // valid bits of the window and the correlation stages
  logic [LATENCY:1] stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:1], in_valid};
    end
  end

  // matches against the expected signs
  // With sign bits a, b and expected negative signs ei, eq: CI = 2 * count(a == ei, b == eq) - 540 and
  // CQ = 2 * count(b == ei, a != eq) - 540.
  logic [2*SOSF_LEN-1:0] match_i;
  logic [2*SOSF_LEN-1:0] match_q;

  always_comb begin
    for (int k = 0; k < SOSF_LEN; k++) begin
      match_i[2*k] = ~(window_i[k] ^ expect_negative[2*k]);
      match_i[2*k+1] = ~(window_q[k] ^ expect_negative[2*k+1]);
      match_q[2*k] = ~(window_q[k] ^ expect_negative[2*k]);
      match_q[2*k+1] = window_i[k] ^ expect_negative[2*k+1];
    end
  end

  // stage 1: counts of 12 match bits
  logic [3:0] group_i [GROUPS];
  logic [3:0] group_q [GROUPS];
  logic group_clk;

  clock_gate u_group_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [3:0] count_i;
      logic [3:0] count_q;
      count_i = 4'd0;
      count_q = 4'd0;
      for (int b = 0; b < 2 * GROUP; b++) begin
        count_i = count_i + 4'(match_i[2*GROUP*g+b]);
        count_q = count_q + 4'(match_q[2*GROUP*g+b]);
      end
      group_i[g] <= count_i;
      group_q[g] <= count_q;
    end
  end

  // stage 2: sums of five groups
  logic [5:0] block_i [BLOCKS];
  logic [5:0] block_q [BLOCKS];
  logic block_clk;

  clock_gate u_block_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    for (int n = 0; n < BLOCKS; n++) begin
      logic [5:0] sum_i;
      logic [5:0] sum_q;
      sum_i = 6'd0;
      sum_q = 6'd0;
      for (int g = 0; g < BLOCK; g++) begin
        sum_i = sum_i + 6'(group_i[BLOCK*n+g]);
        sum_q = sum_q + 6'(group_q[BLOCK*n+g]);
      end
      block_i[n] <= sum_i;
      block_q[n] <= sum_q;
    end
  end

  // stage 3: sums of three blocks
  logic [7:0] part_i [PARTS];
  logic [7:0] part_q [PARTS];
  logic part_clk;

  clock_gate u_part_gate (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(scan_en),
    .gated_clk(part_clk)
  );

  always_ff @(posedge part_clk) begin
    for (int n = 0; n < PARTS; n++) begin
      part_i[n] <= 8'(block_i[3*n]) + 8'(block_i[3*n+1]) + 8'(block_i[3*n+2]);
      part_q[n] <= 8'(block_q[3*n]) + 8'(block_q[3*n+1]) + 8'(block_q[3*n+2]);
    end
  end

  // stage 4: match counts
  logic [9:0] total_i;
  logic [9:0] total_q;
  logic total_clk;

  clock_gate u_total_gate (
    .clk(clk),
    .enable(stage_valid[4]),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_i <= 10'(part_i[0]) + 10'(part_i[1]) + 10'(part_i[2]);
    total_q <= 10'(part_q[0]) + 10'(part_q[1]) + 10'(part_q[2]);
  end

  // stage 5: |CI| / 2 and |CQ| / 2
  logic [8:0] half_i;
  logic [8:0] half_q;
  logic half_clk;

  clock_gate u_half_gate (
    .clk(clk),
    .enable(stage_valid[5]),
    .test_enable(scan_en),
    .gated_clk(half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_i <= (total_i >= 10'd270) ? 9'(total_i - 10'd270) : 9'(10'd270 - total_i);
    half_q <= (total_q >= 10'd270) ? 9'(total_q - 10'd270) : 9'(10'd270 - total_q);
  end

  // stage 6: metric against the threshold
  logic detect;
  logic detect_clk;

  clock_gate u_detect_gate (
    .clk(clk),
    .enable(stage_valid[6]),
    .test_enable(scan_en),
    .gated_clk(detect_clk)
  );

  always_ff @(posedge detect_clk) begin
    detect <= {1'b0, 10'(half_i) + 10'(half_q), 1'b0} >= 12'(sync_threshold);
  end

  // samples delayed to meet their detection
  logic [23:0] delayed [LATENCY];
  logic [LATENCY-1:0] sample_enable;

  assign sample_enable = {stage_valid[LATENCY-1:1], in_valid};

  for (genvar n = 0; n < LATENCY; n++) begin : g_delay
    logic [23:0] sample;
    logic sample_clk;

    clock_gate u_delay_gate (
      .clk(clk),
      .enable(sample_enable[n]),
      .test_enable(scan_en),
      .gated_clk(sample_clk)
    );

    if (n == 0) begin : g_first
      always_ff @(posedge sample_clk) begin
        sample <= {in_i, in_q};
      end
    end else begin : g_later
      always_ff @(posedge sample_clk) begin
        sample <= delayed[n-1];
      end
    end

    assign delayed[n] = sample;
  end

  assign out_valid = stage_valid[LATENCY];
  assign {out_i, out_q} = delayed[LATENCY-1];

  // search only once the window holds symbols that the current coefficients can judge
  logic [8:0] since_restart;
  logic searchable;

  always_ff @(posedge clk) begin
    if (reset | coefficient_restart) begin
      since_restart <= 9'd0;
      searchable <= 1'b0;
    end else if (out_valid & ~searchable) begin
      since_restart <= since_restart + 9'd1;
      searchable <= (since_restart == 9'(SOSF_LEN - 2));
    end
  end

  // flywheel
  logic [3:0] misses;
  logic [4:0] misses_next;
  logic check;

  assign lock_acquire = out_valid & ~locked & searchable & detect;
  assign check = out_valid & locked & at_check;
  assign misses_next = 5'(misses) + 5'd1;
  assign lock_lost = check & ~detect & (misses_next >= 5'(sync_miss_limit));

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      misses <= 4'd0;
    end else if (lock_acquire) begin
      locked <= 1'b1;
      misses <= 4'd0;
    end else if (lock_lost) begin
      locked <= 1'b0;
      misses <= 4'd0;
    end else if (check) begin
      misses <= detect ? 4'd0 : misses_next[3:0];
    end
  end

endmodule
