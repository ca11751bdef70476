`timescale 1ns/1ps

module fourstate_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SYMBOL_DEPTH = 1 << 16;
  localparam int REGS_DEPTH = 256;

  // clocks
  // both clocks change in one process, cfg_clk first, so that every cfg_clk rising edge falls in the
  // same time step as a core_clk rising edge
  real period_ns = 0.6779;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
      cfg_clk = ~cfg_clk;
      core_clk = 1'b1;
    end
  end

  // design under test
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        sym_valid = 1'b0;
  logic [11:0] sym_i = '0;
  logic [11:0] sym_q = '0;
  logic        llr_valid;
  logic [35:0] llr_data;
  logic [2:0]  llr_bits;
  logic        llr_sof;
  logic        llr_credit = 1'b0;
  logic        est_valid;
  logic [63:0] est_data;
  logic        est_last;
  logic        est_ready = 1'b0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  flatfish dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .sym_valid   (sym_valid),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data),
    .llr_bits    (llr_bits),
    .llr_sof     (llr_sof),
    .llr_credit  (llr_credit),
    .est_valid   (est_valid),
    .est_data    (est_data),
    .est_last    (est_last),
    .est_ready   (est_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string case_folder = "tests/cases/workload";
  int unsigned run_cycles = 8000;
  int unsigned seed = 1;
  int unsigned cycle = 0;
  bit released = 1'b0;
  bit core_checked = 1'b0;
  bit cfg_checked = 1'b0;
  int unsigned error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // stimulus of a model case: register writes and the symbol stream
  logic [27:0] symbol_mem [0:SYMBOL_DEPTH-1];
  logic [79:0] regs_mem [0:REGS_DEPTH-1];
  logic [31:0] meta_mem [0:15];
  int unsigned symbol_total = 0;
  int unsigned regs_total = 0;
  int unsigned symbol_start = 0;
  string case_files [3] = '{"meta.hex", "regs.hex", "symbols.hex"};

  initial begin
    int descriptor;
    void'($value$plusargs("case=%s", case_folder));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (meta_mem[n]) meta_mem[n] = '1;
    foreach (regs_mem[n]) regs_mem[n] = '1;
    foreach (symbol_mem[n]) symbol_mem[n] = '1;
    foreach (case_files[n]) begin
      descriptor = $fopen({case_folder, "/", case_files[n]}, "r");
      if (descriptor == 0) begin
        $display("ERROR: %s/%s cannot be read", case_folder, case_files[n]);
        $display("FOURSTATE FAIL");
        $fatal(1);
      end
      $fclose(descriptor);
    end
    $readmemh({case_folder, "/meta.hex"}, meta_mem);
    $readmemh({case_folder, "/regs.hex"}, regs_mem);
    $readmemh({case_folder, "/symbols.hex"}, symbol_mem);
    while (regs_total < REGS_DEPTH && regs_mem[regs_total] !== {80{1'b1}}) regs_total++;
    while (symbol_total < SYMBOL_DEPTH && symbol_mem[symbol_total] !== {28{1'b1}}) symbol_total++;
    symbol_start = meta_mem[0];
    $display("fourstate: case %s, %0d writes, %0d symbol lines from cycle %0d, %0d cycles, seed %0d",
             case_folder, regs_total, symbol_total, symbol_start, run_cycles, seed);
  end

  // assertions
  // the design's assertions are disabled by its internal resets, which stay unknown until the
  // synchronizers have filled, so they are switched on only once both resets have reached the logic
  initial begin
    $assertoff(0, dut);
    repeat (RESET_CYCLES / 2) @(posedge cfg_clk);
    $asserton(0, dut);
  end

  // resets
  // both resets are held for RESET_CYCLES cfg_clk cycles and released together, and each domain's
  // outputs are judged from the cycle after its logic leaves reset, three cycles of its own clock
  // after the input rises
  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    core_rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    released <= 1'b1;
    repeat (4) @(posedge core_clk);
    core_checked <= 1'b1;
  end

  initial begin
    wait (released);
    repeat (4) @(posedge cfg_clk);
    cfg_checked <= 1'b1;
  end

  always @(posedge core_clk) if (released) cycle <= cycle + 1;

  // symbol input: random symbols until the case's stream starts
  always @(posedge core_clk) begin
    logic [27:0] word;
    word = {3'b000, 1'($urandom_range(1)), 12'($urandom), 12'($urandom)};
    if (released && cycle >= symbol_start && cycle - symbol_start < symbol_total) begin
      word = symbol_mem[cycle - symbol_start];
    end
    sym_valid <= word[24];
    sym_i <= word[23:12];
    sym_q <= word[11:0];
    scan_in <= 9'($urandom);
  end

  // decoder: every credit comes back 2 to 9 cycles after its word, at most one a cycle
  int unsigned credit_due [$];
  int unsigned llr_words = 0;

  always @(posedge core_clk) begin
    logic credit;
    credit = 1'b0;
    if (!core_checked) begin
      credit_due.delete();
    end else begin
      if (llr_valid === 1'b1) begin
        llr_words++;
        credit_due.push_back(cycle + 2 + $urandom_range(7));
      end
      if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credit = 1'b1;
      end
    end
    llr_credit <= credit;
  end

  // estimate link: ready three cycles in four
  int unsigned est_words = 0;

  always @(posedge core_clk) begin
    if (core_checked && est_valid === 1'b1 && est_ready) est_words++;
    est_ready <= $urandom_range(3) != 0;
  end

  // AXI4-Lite writes of the case, each issued no earlier than its cycle
  int unsigned write_index = 0;
  int unsigned writes_done = 0;
  bit write_address_phase = 1'b0;
  bit write_response_phase = 1'b0;

  always @(posedge cfg_clk) begin
    if (!cfg_checked) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
    end else if (write_address_phase) begin
      if (axi_awready === 1'b1 && axi_wready === 1'b1) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        write_address_phase <= 1'b0;
        write_response_phase <= 1'b1;
        axi_bready <= $urandom_range(1);
      end
    end else if (write_response_phase) begin
      if (axi_bvalid === 1'b1 && axi_bready) begin
        write_response_phase <= 1'b0;
        writes_done++;
        axi_bready <= 1'b0;
      end else begin
        axi_bready <= $urandom_range(1);
      end
    end else if (write_index < regs_total && cycle >= regs_mem[write_index][79:48]) begin
      axi_awaddr <= regs_mem[write_index][43:32];
      axi_wdata <= regs_mem[write_index][31:0];
      axi_wstrb <= 4'hF;
      axi_awvalid <= 1'b1;
      axi_wvalid <= 1'b1;
      write_address_phase <= 1'b1;
      write_index++;
    end
  end

  // AXI4-Lite reads of random addresses, unmapped ones among them
  int unsigned reads_done = 0;
  bit read_address_phase = 1'b0;
  bit read_data_phase = 1'b0;

  always @(posedge cfg_clk) begin
    if (!cfg_checked) begin
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
    end else if (read_address_phase) begin
      if (axi_arready === 1'b1) begin
        axi_arvalid <= 1'b0;
        read_address_phase <= 1'b0;
        read_data_phase <= 1'b1;
        axi_rready <= $urandom_range(1);
      end
    end else if (read_data_phase) begin
      if (axi_rvalid === 1'b1 && axi_rready) begin
        read_data_phase <= 1'b0;
        reads_done++;
        axi_rready <= 1'b0;
      end else begin
        axi_rready <= $urandom_range(1);
      end
    end else if ($urandom_range(3) == 0) begin
      axi_araddr <= {4'd0, 6'($urandom), 2'($urandom)};
      axi_arvalid <= 1'b1;
      read_address_phase <= 1'b1;
    end
  end

  // unknown control outputs
  // each output is reported once, with the first cycle and the number of cycles in which it was unknown
  int unsigned unknown_first [string];
  int unsigned unknown_cycles [string];

  function automatic void note_unknown(string name, bit unknown);
    if (!unknown) return;
    if (!unknown_cycles.exists(name)) begin
      unknown_first[name] = cycle;
      unknown_cycles[name] = 0;
    end
    unknown_cycles[name]++;
    error_count++;
  endfunction

  always @(negedge core_clk) begin
    if (core_checked) begin
      note_unknown("llr_valid", $isunknown(llr_valid));
      note_unknown("llr_bits", $isunknown(llr_bits));
      note_unknown("llr_sof", $isunknown(llr_sof));
      note_unknown("est_valid", $isunknown(est_valid));
      note_unknown("est_last", $isunknown(est_last));
      note_unknown("scan_out", $isunknown(scan_out));
      note_unknown("llr_data while llr_valid", llr_valid === 1'b1 && $isunknown(llr_data));
      note_unknown("est_data while est_valid", est_valid === 1'b1 && $isunknown(est_data));
    end
    if (cfg_checked) begin
      note_unknown("axi_awready", $isunknown(axi_awready));
      note_unknown("axi_wready", $isunknown(axi_wready));
      note_unknown("axi_bvalid", $isunknown(axi_bvalid));
      note_unknown("axi_bresp", $isunknown(axi_bresp));
      note_unknown("axi_arready", $isunknown(axi_arready));
      note_unknown("axi_rvalid", $isunknown(axi_rvalid));
      note_unknown("axi_rresp", $isunknown(axi_rresp));
      note_unknown("axi_rdata while axi_rvalid", axi_rvalid === 1'b1 && $isunknown(axi_rdata));
    end
  end

  // verdict
  initial begin
    wait (released);
    repeat (run_cycles) @(posedge core_clk);
    $display("fourstate: %0d cycles, %0d of %0d writes, %0d reads, %0d LLR words, %0d report words",
             cycle, writes_done, regs_total, reads_done, llr_words, est_words);
    if (writes_done != regs_total) fail($sformatf("%0d of %0d case writes completed", writes_done, regs_total));
    if (unknown_cycles.size() != 0) begin
      automatic string names = "";
      foreach (unknown_cycles[name]) names = {names, names == "" ? "" : ", ", name};
      $display("ERROR: unknown after reset: %s", names);
      foreach (unknown_cycles[name]) begin
        $display("  %s unknown in %0d cycles from cycle %0d", name, unknown_cycles[name], unknown_first[name]);
      end
    end
    if (error_count != 0) begin
      $display("FOURSTATE FAIL");
      $error("fourstate check failed");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
