module slice_sum_update
  import flatfish_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic [3:0]          sum_shift,
  input  logic                dump_read,
  input  logic [6:0]          dump_addr,
  input  logic                est_read,
  input  logic [6:0]          est_addr,
  input  logic                word_valid,
  input  logic [6:0]          word_addr,
  input  logic                word_last,
  input  logic [ACC_BITS-1:0] word_i,
  input  logic [ACC_BITS-1:0] word_q,
  input  logic                dump_first,
  output logic                read_return,
  output logic [47:0]         read_word,
  output logic                dump_done
);

  // read port, dump first
  // an estimate read in a cycle in which the dump reads is dropped.
  logic       read;
  logic [6:0] raddr;
  logic       read_est;
  logic       read_done;
  logic       est_done;
  logic       raddr_clk;
  logic       rdata_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read <= 1'b0;
      read_done <= 1'b0;
      est_done <= 1'b0;
      read_return <= 1'b0;
    end else begin
      read <= dump_read | est_read;
      read_done <= read;
      est_done <= read & read_est;
      read_return <= est_done;
    end
  end

  clock_gate u_gate_raddr (
    .clk(clk),
    .enable(dump_read | est_read),
    .test_enable(scan_en),
    .gated_clk(raddr_clk)
  );

  always_ff @(posedge raddr_clk) begin
    raddr <= dump_read ? dump_addr : est_addr;
    read_est <= ~dump_read;
  end

  // read data, quadrature over in-phase, 24 bits each
  logic [63:0] rdata;

  clock_gate u_gate_rdata (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    read_word <= {rdata[55:32], rdata[23:0]};
  end

  // aligned field value
  logic                       value_valid;
  logic signed [ACC_BITS-1:0] value_i;
  logic signed [ACC_BITS-1:0] value_q;
  logic [6:0]                 value_addr;
  logic                       value_last;
  logic                       value_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= word_valid;
    end
  end

  clock_gate u_gate_value (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_i <= $signed(word_i) >>> sum_shift;
    value_q <= $signed(word_q) >>> sum_shift;
    value_addr <= word_addr;
    value_last <= word_last;
  end

  // sum update
  // the carry-in is 0 in the base revision. it is kept apart so that rounding can drive it.
  logic                round_carry_i;
  logic                round_carry_q;
  logic [SUM_BITS-1:0] old_i;
  logic [SUM_BITS-1:0] old_q;
  logic [SUM_BITS-1:0] total_i;
  logic [SUM_BITS-1:0] total_q;
  logic                write;
  logic [6:0]          waddr;
  logic                write_last;
  logic                total_clk;

  assign round_carry_i = 1'b0;
  assign round_carry_q = 1'b0;
  assign old_i = dump_first ? '0 : read_word[23:0];
  assign old_q = dump_first ? '0 : read_word[47:24];

  always_ff @(posedge clk) begin
    if (reset) begin
      write <= 1'b0;
      dump_done <= 1'b0;
    end else begin
      write <= value_valid;
      dump_done <= write & write_last;
    end
  end

  clock_gate u_gate_total (
    .clk(clk),
    .enable(value_valid),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_i <= old_i + SUM_BITS'(value_i) + SUM_BITS'(round_carry_i);
    total_q <= old_q + SUM_BITS'(value_q) + SUM_BITS'(round_carry_q);
    waddr <= value_addr;
    write_last <= value_last;
  end

  sram_128x64_2p u_sums (
    .clk(clk),
    .write(write),
    .waddr(waddr),
    .wdata({{(32 - SUM_BITS){total_q[SUM_BITS-1]}}, total_q, {(32 - SUM_BITS){total_i[SUM_BITS-1]}}, total_i}),
    .read(read),
    .raddr(raddr),
    .rdata(rdata)
  );

endmodule
