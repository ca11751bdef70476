module history_read (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cfg_reset,

  input  logic        hist_toggle,
  input  logic [12:0] hist_addr,

  output logic        request,
  output logic [1:0]  request_slice,
  output logic [10:0] request_addr,
  input  logic        issued,
  input  logic        returned,
  input  logic [63:0] return_data,

  output logic        hist_done,
  output logic [31:0] hist_data_i,
  output logic [31:0] hist_data_q
);

  logic hist_seen;
  logic arrived;
  logic wanted;
  logic in_flight;
  logic stale;
  logic accept;

  always_ff @(posedge clk) begin
    hist_seen <= hist_toggle;
  end

  // a toggle moved by a cfg reset is not a request
  assign arrived = (hist_toggle ^ hist_seen) & ~cfg_reset;

  // an answer to an address that was written again in the meantime is dropped
  assign accept = returned & ~stale & ~arrived;
  assign request = wanted & ~in_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      // keep the last read for after the reset, which clears HIST_DONE, unless a cfg reset drops it
      // the cfg reset also clears wanted at power-up, when the other terms are unknown
      wanted <= (wanted | in_flight | hist_done | arrived) & ~cfg_reset;
      in_flight <= 1'b0;
      stale <= 1'b0;
      hist_done <= 1'b0;
    end else begin
      if (arrived) begin
        wanted <= 1'b1;
        hist_done <= 1'b0;
      end else if (issued) begin
        wanted <= 1'b0;
      end else if (accept) begin
        hist_done <= 1'b1;
      end
      if (issued) begin
        in_flight <= 1'b1;
      end else if (returned) begin
        in_flight <= 1'b0;
      end
      if (returned) begin
        stale <= 1'b0;
      end else if (arrived & (in_flight | issued)) begin
        stale <= 1'b1;
      end
    end
  end

  logic address_clk;

  clock_gate u_address_gate (
    .clk(clk),
    .enable(arrived),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    request_slice <= hist_addr[12:11];
    request_addr <= hist_addr[10:0];
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(accept | reset),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      hist_data_i <= 32'd0;
      hist_data_q <= 32'd0;
    end else begin
      hist_data_i <= return_data[31:0];
      hist_data_q <= return_data[63:32];
    end
  end

endmodule
