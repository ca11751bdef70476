module slice_history
  import flatfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic [3:0]            write_slot,
  input  logic [6:0]            write_word,
  input  logic [ACC_BITS-1:0]   write_i,
  input  logic [ACC_BITS-1:0]   write_q,
  input  logic                  read,
  input  logic [3:0]            read_slot,
  input  logic [6:0]            read_word,
  output logic [7:0]            macro_busy,
  output logic [3:0]            return_valid,
  output logic [3:0][2*ACC_BITS-1:0] return_data
);

  localparam int MACROS = HIST_SLOTS / 2;
  localparam int PAIRS = MACROS / 2;

  logic [MACROS-1:0]        reading;
  logic [MACROS-1:0][63:0]  rdata;

  // slot s is kept in macro s / 2 at address 128 * (s mod 2) + w. the two macros of a pair face
  // one channel and share its write data register.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [ACC_BITS-1:0] data_i;
    logic [ACC_BITS-1:0] data_q;
    logic [63:0]         wdata;
    logic                data_clk;
    logic                return_clk;
    logic                pair_read;
    logic                pair_valid;
    logic [2*ACC_BITS-1:0] pair_data;

    clock_gate u_gate_data (
      .clk(clk),
      .enable(write && write_slot[3:2] == 2'(p)),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_i <= write_i;
      data_q <= write_q;
    end

    assign wdata = {{(32 - ACC_BITS){data_q[ACC_BITS-1]}}, data_q, {(32 - ACC_BITS){data_i[ACC_BITS-1]}}, data_i};

    for (genvar h = 0; h < 2; h++) begin : g_macro
      localparam int M = 2 * p + h;

      logic       select_write;
      logic       select_read;
      logic       enable;
      logic       write_enable;
      logic       macro_read;
      logic [7:0] addr;
      logic       addr_clk;

      assign select_write = write && (write_slot[3:1] == 3'(M));
      assign select_read = read && (read_slot[3:1] == 3'(M));
      assign macro_busy[M] = select_write;

      always_ff @(posedge clk) begin
        if (reset) begin
          enable <= 1'b0;
          macro_read <= 1'b0;
        end else begin
          enable <= select_write | select_read;
          macro_read <= enable & ~write_enable;
        end
      end

      assign reading[M] = macro_read;

      clock_gate u_gate_addr (
        .clk(clk),
        .enable(select_write | select_read),
        .test_enable(scan_en),
        .gated_clk(addr_clk)
      );

      always_ff @(posedge addr_clk) begin
        write_enable <= select_write;
        addr <= select_write ? {write_slot[0], write_word} : {read_slot[0], read_word};
      end

      sram_256x64 u_macro (
        .clk(clk),
        .enable(enable),
        .write(write_enable),
        .addr(addr),
        .wdata(wdata),
        .rdata(rdata[M])
      );
    end

    // read return, one register per pair
    assign pair_read = reading[2*p] | reading[2*p+1];

    always_ff @(posedge clk) begin
      if (reset) begin
        pair_valid <= 1'b0;
      end else begin
        pair_valid <= pair_read;
      end
    end

    clock_gate u_gate_return (
      .clk(clk),
      .enable(pair_read),
      .test_enable(scan_en),
      .gated_clk(return_clk)
    );

    always_ff @(posedge return_clk) begin
      if (reading[2*p+1]) begin
        pair_data <= {rdata[2*p+1][32+ACC_BITS-1:32], rdata[2*p+1][ACC_BITS-1:0]};
      end else begin
        pair_data <= {rdata[2*p][32+ACC_BITS-1:32], rdata[2*p][ACC_BITS-1:0]};
      end
    end

    assign return_valid[p] = pair_valid;
    assign return_data[p] = pair_data;
  end

endmodule
