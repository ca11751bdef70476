module slice_reader
  import flatfish_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       request,
  input  logic                       request_hist,
  input  logic [10:0]                request_addr,
  input  logic [7:0]                 macro_busy,
  output logic                       sum_read,
  output logic [6:0]                 sum_addr,
  output logic                       hist_read,
  output logic [3:0]                 hist_slot,
  output logic [6:0]                 hist_word,
  input  logic                       sum_return,
  input  logic [47:0]                sum_word,
  input  logic [3:0]                 hist_return,
  input  logic [3:0][2*ACC_BITS-1:0] hist_data,
  output logic                       rd_valid,
  output logic [63:0]                rd_data
);

  // requests
  // sum and history reads take the same number of cycles, so results return in request order.
  // while a history read waits for its macro, new requests are dropped to keep that order.
  logic        waiting;
  logic [10:0] waiting_addr;
  logic        accept_sum;
  logic        accept_hist;
  logic        request_blocked;
  logic        waiting_blocked;
  logic        park;
  logic        waiting_clk;

  assign accept_sum = request & ~request_hist & ~waiting;
  assign accept_hist = request & request_hist & ~waiting;
  assign request_blocked = macro_busy[request_addr[10:8]];
  assign waiting_blocked = macro_busy[waiting_addr[10:8]];
  assign park = accept_hist & request_blocked;

  assign sum_read = accept_sum;
  assign sum_addr = request_addr[6:0];
  assign hist_read = (waiting & ~waiting_blocked) | (accept_hist & ~request_blocked);
  assign hist_slot = waiting ? waiting_addr[10:7] : request_addr[10:7];
  assign hist_word = waiting ? waiting_addr[6:0] : request_addr[6:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
    end else if (waiting) begin
      waiting <= waiting_blocked;
    end else begin
      waiting <= park;
    end
  end

  clock_gate u_gate_waiting (
    .clk(clk),
    .enable(park),
    .test_enable(scan_en),
    .gated_clk(waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_addr <= request_addr;
  end

  // results, quadrature over in-phase, 24 bits each
  logic        result_any;
  logic [47:0] result;
  logic [47:0] result_word;
  logic        result_clk;

  assign result_any = sum_return | (|hist_return);

  always_comb begin
    result = sum_return ? sum_word : '0;
    for (int p = 0; p < 4; p++) begin
      if (hist_return[p]) begin
        result = result | {24'($signed(hist_data[p][2*ACC_BITS-1:ACC_BITS])), 24'($signed(hist_data[p][ACC_BITS-1:0]))};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= result_any;
    end
  end

  clock_gate u_gate_result (
    .clk(clk),
    .enable(result_any),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_word <= result;
  end

  assign rd_data = {{8{result_word[47]}}, result_word[47:24], {8{result_word[23]}}, result_word[23:0]};

endmodule
