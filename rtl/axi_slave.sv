module axi_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        write_fire,
  output logic [9:0]  write_word,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [9:0]  read_word,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  logic write_ready;
  logic write_response;
  logic read_ready;
  logic read_response;
  logic write_start;
  logic read_start;
  logic read_fire;
  logic response_taken;
  logic data_taken;

  // outputs as the master sees them
  assign axi_awready = write_ready & ~port_reset;
  assign axi_wready = write_ready & ~port_reset;
  assign axi_bvalid = write_response & ~port_reset;
  assign axi_arready = read_ready & ~port_reset;
  assign axi_rvalid = read_response & ~port_reset;

  // address and data are captured when the request is first seen, since AXI holds them until the handshake
  assign write_start = axi_awvalid & axi_wvalid & ~write_ready & ~write_response & ~port_reset;
  assign read_start = axi_arvalid & ~read_ready & ~read_response & ~port_reset;

  assign write_fire = axi_awready & axi_awvalid & axi_wvalid;
  assign read_fire = axi_arready & axi_arvalid;
  assign response_taken = axi_bvalid & axi_bready;
  assign data_taken = axi_rvalid & axi_rready;

  // handshake state
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      read_ready <= 1'b0;
      read_response <= 1'b0;
    end else begin
      write_ready <= write_start;
      read_ready <= read_start;
      if (write_fire) begin
        write_response <= 1'b1;
      end else if (response_taken) begin
        write_response <= 1'b0;
      end
      if (read_fire) begin
        read_response <= 1'b1;
      end else if (data_taken) begin
        read_response <= 1'b0;
      end
    end
  end

  // request capture
  logic write_capture_clk;
  logic read_capture_clk;

  clock_gate u_write_capture_gate (
    .clk(clk),
    .enable(write_start),
    .test_enable(scan_en),
    .gated_clk(write_capture_clk)
  );

  clock_gate u_read_capture_gate (
    .clk(clk),
    .enable(read_start),
    .test_enable(scan_en),
    .gated_clk(read_capture_clk)
  );

  always_ff @(posedge write_capture_clk) begin
    write_word <= axi_awaddr[11:2];
    write_data <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  always_ff @(posedge read_capture_clk) begin
    read_word <= axi_araddr[11:2];
  end

  // responses
  logic write_response_clk;
  logic read_response_clk;

  clock_gate u_write_response_gate (
    .clk(clk),
    .enable(write_fire | reset),
    .test_enable(scan_en),
    .gated_clk(write_response_clk)
  );

  clock_gate u_read_response_gate (
    .clk(clk),
    .enable(read_fire | reset),
    .test_enable(scan_en),
    .gated_clk(read_response_clk)
  );

  // responses are control outputs, so they are known from reset on
  always_ff @(posedge write_response_clk) begin
    if (reset) begin
      axi_bresp <= RESP_OKAY;
    end else begin
      axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge read_response_clk) begin
    axi_rdata <= read_data;
    if (reset) begin
      axi_rresp <= RESP_OKAY;
    end else begin
      axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
