`timescale 1ns/1ps

module flatfish_tb;

  import flatfish_tb_pkg::*;

  localparam int SYMBOL_DEPTH = 1 << 19;
  localparam int LLR_DEPTH = 1 << 18;
  localparam int EST_DEPTH = 1 << 15;
  localparam int REGS_DEPTH = 4096;
  localparam int EVENT_DEPTH = 1024;
  localparam int HIST_DEPTH = 4096;
  localparam int AXI_TIMEOUT = 256;
  localparam int ERROR_LIMIT = 10;
  localparam int LLR_LATENCY = 38;
  localparam int HISTORY_RESET_POLLS = 2000;

  // clocks
  // Both clocks change in one process, cfg_clk first, so that every cfg_clk rising edge falls in the same
  // time step as a core_clk rising edge and no process sees one clock ahead of the other.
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
  logic        est_ready = 1'b1;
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

  // run state
  string test_name = "";
  int unsigned seed = 0;
  bit directed = 1'b0;
  bit case_loaded = 1'b0;
  bit running = 1'b0;
  bit finished = 1'b0;
  int unsigned cycle = 0;
  int unsigned cfg_cycle = 0;
  int unsigned core_since_rise = 0;
  int unsigned core_reset_count = 0;
  int unsigned cfg_reset_count = 0;
  int unsigned error_count = 0;
  int unsigned watchdog_cycles = 100000;
  logic [31:0] est_random = 32'h1;
  logic [31:0] credit_random = 32'h1;
  logic [31:0] axi_random = 32'h1;
  logic [31:0] data_random = 32'h1;
  logic [31:0] scan_random = 32'h1;

  // nothing is printed after the verdict, which must stay the last line
  function automatic void fail(string message);
    if (finished) return;
    error_count++;
    if (error_count <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  flatfish_port_checks u_checks (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .released    (running),
    .finished    (finished),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data),
    .llr_bits    (llr_bits),
    .llr_sof     (llr_sof),
    .est_valid   (est_valid),
    .est_data    (est_data),
    .est_last    (est_last),
    .est_ready   (est_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_out    (scan_out)
  );

  always @(posedge core_clk) begin
    if (running) cycle <= cycle + 1;
    if (!core_rst_n) core_since_rise <= 0;
    else if (core_since_rise < 1000) core_since_rise <= core_since_rise + 1;
  end

  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  // cycle counts as they stood at each edge, for tasks
  event core_tick;
  int unsigned core_tick_cycle = 0;

  always @(posedge core_clk) begin
    core_tick_cycle = cycle;
    -> core_tick;
  end

  // AXI outputs as they stood at each cfg_clk edge
  // Tasks wake on cfg_tick and read these copies, because Verilator may resume a task waiting on the clock
  // edge after the design has already updated its registers for that edge.
  event cfg_tick;
  int unsigned cfg_tick_cycle = 0;
  logic cfg_rst_n_seen = 1'b0;
  logic awready_seen = 1'b0;
  logic wready_seen = 1'b0;
  logic arready_seen = 1'b0;
  logic bvalid_seen = 1'b0;
  logic bready_seen = 1'b0;
  logic [1:0] bresp_seen = '0;
  logic rvalid_seen = 1'b0;
  logic rready_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  logic [1:0] rresp_seen = '0;

  always @(posedge cfg_clk) begin
    cfg_tick_cycle = cycle;
    cfg_rst_n_seen = cfg_rst_n;
    awready_seen = axi_awready;
    wready_seen = axi_wready;
    arready_seen = axi_arready;
    bvalid_seen = axi_bvalid;
    bready_seen = axi_bready;
    bresp_seen = axi_bresp;
    rvalid_seen = axi_rvalid;
    rready_seen = axi_rready;
    rdata_seen = axi_rdata;
    rresp_seen = axi_rresp;
    -> cfg_tick;
  end

  // case files
  logic [27:0] symbol_mem [0:SYMBOL_DEPTH-1];
  logic [39:0] llr_mem [0:LLR_DEPTH-1];
  logic [67:0] est_mem [0:EST_DEPTH-1];
  logic [31:0] llr_cycle_mem [0:LLR_DEPTH-1];
  logic [79:0] regs_mem [0:REGS_DEPTH-1];
  logic [63:0] event_mem [0:EVENT_DEPTH-1];
  logic [63:0] hist_mem [0:HIST_DEPTH-1];
  logic [31:0] meta_mem [0:15];

  int unsigned symbol_total = 0;
  int unsigned llr_total = 0;
  int unsigned est_total = 0;
  int unsigned regs_total = 0;
  int unsigned event_total = 0;
  int unsigned hist_total = 0;
  int unsigned symbol_start = 0;
  int unsigned run_end = 0;
  bit llr_may_cut = 1'b0;
  bit reports_may_cut = 1'b0;
  logic [31:0] sticky_named = '0;

  function automatic bit file_exists(string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    string files [6] = '{"meta.hex", "regs.hex", "symbols.hex", "events.hex", "llr.hex", "est.hex"};

    foreach (files[n]) begin
      if (!file_exists({folder, files[n]})) begin
        $display("ERROR: %s%s cannot be read", folder, files[n]);
        $display("BENCH FAIL");
        $finish;
      end
    end
    $readmemh({folder, "meta.hex"}, meta_mem);
    $readmemh({folder, "regs.hex"}, regs_mem);
    $readmemh({folder, "symbols.hex"}, symbol_mem);
    $readmemh({folder, "events.hex"}, event_mem);
    $readmemh({folder, "llr.hex"}, llr_mem);
    $readmemh({folder, "est.hex"}, est_mem);

    // lengths up to each end marker
    while (regs_total < REGS_DEPTH && regs_mem[regs_total] !== {80{1'b1}}) regs_total++;
    while (symbol_total < SYMBOL_DEPTH && symbol_mem[symbol_total] !== {28{1'b1}}) symbol_total++;
    while (event_total < EVENT_DEPTH && event_mem[event_total] !== {64{1'b1}}) event_total++;
    while (llr_total < LLR_DEPTH && llr_mem[llr_total] !== LLR_END) llr_total++;
    while (est_total < EST_DEPTH && est_mem[est_total] !== EST_END) est_total++;
    if (regs_total == REGS_DEPTH || symbol_total == SYMBOL_DEPTH || event_total == EVENT_DEPTH
        || llr_total == LLR_DEPTH || est_total == EST_DEPTH || meta_mem[0] === {32{1'b1}}
        || meta_mem[1] === {32{1'b1}} || meta_mem[2] === {32{1'b1}} || meta_mem[3] === {32{1'b1}}
        || meta_mem[4] === {32{1'b1}} || meta_mem[5] === {32{1'b1}}) begin
      $display("ERROR: a file of %s has no end marker or is too long for the testbench", folder);
      $display("BENCH FAIL");
      $finish;
    end

    // driving cycle of the data symbol of every llr.hex line
    if (!file_exists({folder, "llr_cycles.hex"})) begin
      $display("ERROR: %sllr_cycles.hex cannot be read", folder);
      $display("BENCH FAIL");
      $finish;
      return;
    end
    $readmemh({folder, "llr_cycles.hex"}, llr_cycle_mem);
    for (int unsigned i = 0; i <= llr_total; i++) begin
      if ((llr_mem[i] === LLR_SEPARATOR) != (llr_cycle_mem[i] === CYCLE_SEPARATOR)
          || (i == llr_total) != (llr_cycle_mem[i] === {32{1'b1}})) begin
        $display("ERROR: line %0d of %sllr_cycles.hex does not match llr.hex", i, folder);
        $display("BENCH FAIL");
        $finish;
        return;
      end
    end

    if (file_exists({folder, "hist.hex"})) begin
      $readmemh({folder, "hist.hex"}, hist_mem);
      while (hist_total < HIST_DEPTH && hist_mem[hist_total] !== {64{1'b1}}) hist_total++;
    end

    symbol_start = meta_mem[0];
    run_end = symbol_start + symbol_total + meta_mem[1];
    llr_may_cut = meta_mem[2][0];
    reports_may_cut = meta_mem[2][1];
    for (int e = 0; e < event_total; e++) begin
      if (event_mem[e][31:24] == 8'd5) sticky_named[event_mem[e][4:0]] = 1'b1;
    end
    watchdog_cycles = run_end + 50000;
    case_loaded = 1'b1;
    $display("case %s: %0d symbol cycles from %0d, %0d LLR lines, %0d report lines, %0d writes, %0d events, flags %0h",
             name, symbol_total, symbol_start, llr_total, est_total, regs_total, event_total, meta_mem[2]);
  endtask

  // register mirror
  logic [31:0] mirror [0:1023];

  function automatic void mirror_reset();
    for (int w = 0; w < 1024; w++) mirror[w] = reg_reset_value(12'(w * 4));
  endfunction

  function automatic void mirror_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] keep = reg_write_mask(address) & strobe_mask(strobe);
    mirror[address[11:2]] = (mirror[address[11:2]] & ~keep) | (data & keep);
  endfunction

  function automatic bit mirror_format_legal();
    return format_legal(mirror[REG_HEADER_LEN[11:2]], mirror[REG_PERIODS[11:2]], mirror[REG_DATA_LEN[11:2]],
                        mirror[REG_SYNC_MISS_LIMIT[11:2]], mirror[REG_MODCOD[11:2]], mirror[REG_LOOP[11:2]]);
  endfunction

  function automatic int mirror_length();
    return superframe_length(mirror[REG_HEADER_LEN[11:2]], mirror[REG_PERIODS[11:2]], mirror[REG_DATA_LEN[11:2]]);
  endfunction


  // modulations the core may be using, in commit order
  int bits_history [$];
  int bits_position = 0;
  int superframe_bits = 0;

  function automatic void bits_push();
    bits_history.push_back(bits_per_symbol(mirror[REG_MODCOD[11:2]][2:0]));
  endfunction

  // DATA_LEN of the format in use and of the pending COMMIT, none while pending_commit is 0
  int data_len_in_use = int'(reg_reset_value(REG_DATA_LEN));
  int data_len_pending = 0;
  int unsigned commit_number = 0;
  int unsigned pending_commit = 0;

  function automatic void pending_applied(input int unsigned number);
    if (number != pending_commit) return;
    data_len_in_use = data_len_pending;
    pending_commit = 0;
  endfunction

  // symbol input
  int unsigned symbols_accepted = 0;
  int unsigned first_symbol_cycle = 0;
  int unsigned last_symbol_cycle = 0;

  always @(posedge core_clk) begin
    logic [27:0] word;
    word = '0;
    if (case_loaded && running && cycle >= symbol_start && cycle - symbol_start < symbol_total) begin
      word = symbol_mem[cycle - symbol_start];
    end
    sym_valid <= word[24];
    sym_i <= word[23:12];
    sym_q <= word[11:0];
    if (word[24] && core_rst_n && core_since_rise >= 4) begin
      if (symbols_accepted == 0) first_symbol_cycle = cycle;
      last_symbol_cycle = cycle;
      symbols_accepted++;
    end
  end

  // scan inputs toggle in functional mode and must not reach an output
  always @(posedge core_clk) scan_in <= 9'(next_random(scan_random));

  // decoder credit model
  int unsigned credits_left = LLR_CREDITS;
  int unsigned credit_due [$];
  int unsigned credit_hold_until = 0;
  int unsigned credit_pulses = 0;
  bit credit_force = 1'b0;

  always @(posedge core_clk) begin
    logic credit;
    credit = 1'b0;
    if (!core_rst_n || core_since_rise < 4) begin
      credits_left = LLR_CREDITS;
      credit_due.delete();
    end else begin
      if (llr_valid) begin
        credit_held: assert (credits_left != 0) else fail("llr_valid with no credit left");
        if (credits_left != 0) credits_left--;
        credit_due.push_back(cycle + (seed != 0 ? 2 + next_random(credit_random) % 5 : 3));
      end
      if (credit_due.size() != 0 && credit_due[0] <= cycle && cycle >= credit_hold_until) begin
        void'(credit_due.pop_front());
        credit = 1'b1;
        credits_left++;
      end
    end
    if (credit_force) begin
      credit = 1'b1;
    end else if (credit_pulses != 0) begin
      credit = 1'b1;
      credit_pulses--;
    end
    llr_credit <= credit;
  end

  // LLR stream
  int unsigned llr_position = 0;
  int unsigned llr_segment_end = 0;
  int unsigned llr_superframe_end = 0;
  int unsigned llr_next_superframe = 0;
  int unsigned llr_received = 0;
  int unsigned llr_cuts = 0;

  function automatic int unsigned llr_find_sof(int unsigned from, int unsigned limit);
    for (int unsigned i = from; i < limit; i++) begin
      if (llr_mem[i][39]) return i;
    end
    return limit;
  endfunction

  function automatic void llr_open_segment(int unsigned start);
    int unsigned i = start;
    while (llr_mem[i] !== LLR_SEPARATOR && llr_mem[i] !== LLR_END) i++;
    llr_segment_end = i;
    llr_position = start;
    llr_superframe_end = llr_find_sof(start, i);
    llr_next_superframe = llr_superframe_end;
  endfunction

  function automatic void llr_check_word(logic [39:0] word);
    int bits = int'(word[38:36]);
    bits_range: assert (bits >= 2 && bits <= 6) else begin
      fail($sformatf("llr_bits %0d", bits));
      return;
    end
    for (int k = 0; k < 6; k++) begin
      unused_zero: assert (k < bits || word[6 * k +: 6] == 6'd0)
        else fail($sformatf("unused LLR field %0d is %h", k, word[6 * k +: 6]));
      llr_range: assert (k >= bits || word[6 * k +: 6] != 6'b100000) else fail($sformatf("LLR %0d is -32", k));
    end
    if (word[39]) begin
      int found = -1;
      for (int j = bits_position; j < bits_history.size(); j++) begin
        if (found < 0 && bits_history[j] == bits) found = j;
      end
      bits_committed: assert (found >= 0)
        else fail($sformatf("superframe of llr_bits %0d, which no committed modulation gives", bits));
      if (found >= 0) bits_position = found;
      superframe_bits = bits;
    end else begin
      bits_constant: assert (superframe_bits == 0 || bits == superframe_bits)
        else fail($sformatf("llr_bits changed from %0d to %0d inside a superframe", superframe_bits, bits));
    end
  endfunction

  // LLR latency
  // A word is due once its data symbol has been driven and the credit that it takes has reached the design.
  // Credits are taken in order, the 64 of a reset first, so the queue holds the cycle each credit arrived.
  int unsigned credit_arrivals [$];
  bit credits_refilled = 1'b0;
  int unsigned latency_worst = 0;
  int unsigned overdue_line = 0;
  bit overdue_reported = 1'b0;

  function automatic bit llr_due(input int unsigned line, output int unsigned due);
    due = llr_cycle_mem[line];
    if (credit_arrivals.size() == 0) return 1'b0;
    if (credit_arrivals[0] > due) due = credit_arrivals[0];
    return 1'b1;
  endfunction

  function automatic void llr_latency_check(input int unsigned line);
    int unsigned due;
    int unsigned latency = 0;
    if (llr_due(line, due) && cycle > due) latency = cycle - due;
    if (credit_arrivals.size() != 0) void'(credit_arrivals.pop_front());
    if (latency > latency_worst) latency_worst = latency;
    if (latency > LLR_LATENCY && !(overdue_reported && overdue_line == line)) begin
      fail($sformatf("LLR word of the data symbol driven at cycle %0d (llr.hex line %0d) left %0d cycles after due",
                     llr_cycle_mem[line], line, latency));
    end
  endfunction

  function automatic void llr_receive(logic [39:0] word);
    llr_received++;
    if (word[39]) begin
      if (llr_position != llr_superframe_end) begin
        if (llr_may_cut) llr_cuts++;
        else fail($sformatf("superframe ended %0d LLR words early", llr_superframe_end - llr_position));
      end
      if (llr_next_superframe >= llr_segment_end) begin
        fail("llr_sof after the last expected superframe");
        llr_position = llr_segment_end;
        llr_superframe_end = llr_segment_end;
        return;
      end
      llr_position = llr_next_superframe;
      llr_superframe_end = llr_find_sof(llr_position + 1, llr_segment_end);
      llr_next_superframe = llr_superframe_end;
    end
    if (llr_position >= llr_superframe_end) begin
      fail($sformatf("LLR word %0d (%h) where none is expected", llr_received - 1, word));
    end else begin
      if (word !== llr_mem[llr_position]) begin
        fail($sformatf("LLR word %0d is %h, expected %h (llr.hex line %0d)", llr_received - 1, word,
                       llr_mem[llr_position], llr_position));
      end
      llr_latency_check(llr_position);
      llr_position++;
    end
  endfunction

  function automatic int unsigned llr_missing();
    return (llr_superframe_end - llr_position) + (llr_segment_end - llr_next_superframe);
  endfunction

  always @(posedge core_clk) begin
    if (running && llr_valid) begin
      if (directed) begin
        fail("llr_valid in a run without symbols");
      end else if (case_loaded) begin
        llr_check_word({llr_sof, llr_bits, llr_data});
        llr_receive({llr_sof, llr_bits, llr_data});
      end
    end
  end

  // a word that is overdue and still missing fails at once, except where the stream may be cut
  always @(posedge core_clk) begin
    int unsigned due;
    if (!core_rst_n || core_since_rise < 4) begin
      credit_arrivals.delete();
      credits_refilled = 1'b0;
    end else begin
      if (!credits_refilled) begin
        repeat (LLR_CREDITS) credit_arrivals.push_back(cycle);
        credits_refilled = 1'b1;
      end
      if (llr_credit) credit_arrivals.push_back(cycle);
      if (running && case_loaded && !finished && !llr_may_cut && !llr_valid && llr_position < llr_segment_end
          && llr_due(llr_position, due) && cycle > due + LLR_LATENCY
          && !(overdue_reported && overdue_line == llr_position)) begin
        overdue_line = llr_position;
        overdue_reported = 1'b1;
        fail($sformatf("no LLR word for the data symbol driven at cycle %0d (llr.hex line %0d) %0d cycles after due",
                       llr_cycle_mem[llr_position], llr_position, cycle - due));
      end
    end
  end

  // report framing
  bit frame_open = 1'b0;
  int unsigned frame_sums = 0;
  logic [15:0] frame_count = '0;

  function automatic void frame_check(logic last, logic [63:0] data);
    if (!frame_open) begin
      header_first: assert (data[63:48] == REPORT_HEADER && !last) else begin
        fail($sformatf("report word %h (last %0b) where a header is due", data, last));
        return;
      end
      header_words: assert (data[31:16] == 16'(SUM_WORDS))
        else fail($sformatf("header announces %0d sum words", data[31:16]));
      frame_open = 1'b1;
      frame_sums = 0;
      frame_count = data[47:32];
    end else if (data[63:48] == REPORT_TRAILER) begin
      trailer_last: assert (last) else fail("trailer without est_last");
      trailer_count: assert (data[47:32] == frame_count)
        else fail($sformatf("trailer count %0d after header count %0d", data[47:32], frame_count));
      trailer_words: assert (data[31:16] == 16'(frame_sums))
        else fail($sformatf("trailer gives %0d sum words, %0d were sent", data[31:16], frame_sums));
      trailer_cut: assert (data[8] == (frame_sums < SUM_WORDS))
        else fail($sformatf("trailer cut bit %0b after %0d sum words", data[8], frame_sums));
      frame_open = 1'b0;
    end else begin
      sum_not_last: assert (!last) else fail("est_last on a sum word");
      sum_count: assert (frame_sums < SUM_WORDS) else fail("report longer than its sum words");
      sum_extended: assert ((&data[63:55] || !(|data[63:55])) && (&data[31:23] || !(|data[31:23])))
        else fail($sformatf("sum word %h is not two sign-extended 24-bit values", data));
      frame_sums++;
    end
  endfunction

  // report stream
  int unsigned est_position = 0;
  int unsigned est_segment_end = 0;
  int unsigned est_received = 0;
  int unsigned reports_received = 0;
  int unsigned reports_cut = 0;
  bit est_in_report = 1'b0;
  bit est_report_known = 1'b0;
  int unsigned est_report_start = 0;
  int unsigned est_report_sums = 0;
  int unsigned est_report_words = 0;
  bit est_final_report_seen = 1'b0;

  function automatic void est_open_segment(int unsigned start);
    int unsigned i = start;
    while (est_mem[i] !== EST_SEPARATOR && est_mem[i] !== EST_END) i++;
    est_segment_end = i;
    est_position = start;
    est_in_report = 1'b0;
    est_final_report_seen = (start == i);
  endfunction

  function automatic void est_receive_in_order(logic [64:0] word);
    if (est_position >= est_segment_end) begin
      fail($sformatf("report word %0d (%h) where none is expected", est_received - 1, word));
    end else begin
      if ({3'b000, word} !== est_mem[est_position]) begin
        fail($sformatf("report word %0d is %h, expected %h (est.hex line %0d)", est_received - 1, word,
                       est_mem[est_position][64:0], est_position));
      end
      est_position++;
    end
  endfunction

  // reports that may be cut or skipped are matched by their superframe count
  function automatic void est_receive_by_count(logic [64:0] word);
    logic [63:0] data = word[63:0];
    if (!est_in_report) begin
      int unsigned found = est_segment_end;
      if (data[63:48] != REPORT_HEADER) return;
      for (int unsigned i = est_position; i < est_segment_end; i++) begin
        if (found == est_segment_end && est_mem[i][63:48] == REPORT_HEADER && est_mem[i][47:32] == data[47:32]) found = i;
      end
      est_in_report = 1'b1;
      est_report_words = 0;
      est_report_known = (found != est_segment_end);
      if (!est_report_known) begin
        fail($sformatf("report of superframe count %0d is not expected here", data[47:32]));
        return;
      end
      if ({3'b000, word} !== est_mem[found]) fail($sformatf("report header %h, expected %h", word, est_mem[found][64:0]));
      est_report_start = found;
      est_report_sums = 0;
      while (found + 1 + est_report_sums < est_segment_end
             && est_mem[found + 1 + est_report_sums][63:48] != REPORT_TRAILER) est_report_sums++;
      est_position = found + 2 + est_report_sums;
    end else if (data[63:48] == REPORT_TRAILER) begin
      logic [64:0] expected;
      est_in_report = 1'b0;
      reports_received++;
      if (!est_report_known) return;
      expected = est_mem[est_report_start + 1 + est_report_sums][64:0];
      expected[31:16] = 16'(est_report_words);
      expected[8] = expected[8] | (est_report_words < est_report_sums);
      if (expected[8]) reports_cut++;
      if (word !== expected) fail($sformatf("report trailer %h, expected %h", word, expected));
      if (est_position >= est_segment_end && !expected[8]) est_final_report_seen = 1'b1;
    end else begin
      if (est_report_known) begin
        if (est_report_words >= est_report_sums) begin
          fail("more sum words than the expected report holds");
        end else if ({3'b000, word} !== est_mem[est_report_start + 1 + est_report_words]) begin
          fail($sformatf("sum word %0d of count %0d is %h, expected %h", est_report_words, data[47:32], word,
                         est_mem[est_report_start + 1 + est_report_words][64:0]));
        end
      end
      est_report_words++;
    end
  endfunction

  // estimate link sink
  bit est_pattern = 1'b0;
  int unsigned est_hold_until = 0;

  always @(posedge core_clk) begin
    logic ready;
    logic [31:0] draw;
    if (running && est_valid && est_ready) begin
      if (directed) begin
        fail("est_valid in a run without symbols");
      end else if (case_loaded) begin
        est_received++;
        frame_check(est_last, est_data);
        if (reports_may_cut) est_receive_by_count({est_last, est_data});
        else begin
          est_receive_in_order({est_last, est_data});
          if (est_last) reports_received++;
        end
      end
    end
    ready = 1'b1;
    draw = next_random(est_random);
    if (est_pattern && est_ready && draw[2:0] == 3'd0) ready = 1'b0;
    if (cycle < est_hold_until) ready = 1'b0;
    est_ready <= ready;
  end

  // AXI4-Lite master
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;

  function automatic int unsigned response_delay();
    return seed != 0 ? next_random(axi_random) % 4 : 0;
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed, output int unsigned accepted_at,
                           output int unsigned answered_at);
    int unsigned waited = 0;
    bit taken = 1'b0;
    response = 2'd0;
    completed = 1'b0;
    accepted_at = 0;
    answered_at = 0;
    while (write_busy) @(cfg_tick);
    write_busy = 1'b1;
    @(cfg_tick);
    while (!cfg_rst_n_seen) @(cfg_tick);
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= strobe;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    while (!taken) begin
      @(cfg_tick);
      if (!cfg_rst_n_seen) break;
      if (awready_seen && wready_seen) begin
        taken = 1'b1;
      end else if (++waited >= AXI_TIMEOUT) begin
        fail($sformatf("write of %h not accepted", address));
        break;
      end
    end
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    if (taken) begin
      accepted_at = cfg_cycle;
      for (int unsigned d = response_delay(); d > 0 && cfg_rst_n_seen; d--) @(cfg_tick);
      axi_bready <= 1'b1;
      waited = 0;
      while (cfg_rst_n_seen) begin
        @(cfg_tick);
        if (!cfg_rst_n_seen) break;
        if (bvalid_seen && bready_seen) begin
          response = bresp_seen;
          completed = 1'b1;
          answered_at = cfg_cycle;
          break;
        end
        if (++waited >= AXI_TIMEOUT) begin
          fail($sformatf("no response to the write of %h", address));
          break;
        end
      end
      axi_bready <= 1'b0;
    end
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed, output int unsigned accepted_at);
    int unsigned waited = 0;
    bit taken = 1'b0;
    data = '0;
    response = 2'd0;
    completed = 1'b0;
    accepted_at = 0;
    while (read_busy) @(cfg_tick);
    read_busy = 1'b1;
    @(cfg_tick);
    while (!cfg_rst_n_seen) @(cfg_tick);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    while (!taken) begin
      @(cfg_tick);
      if (!cfg_rst_n_seen) break;
      if (arready_seen) begin
        taken = 1'b1;
      end else if (++waited >= AXI_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        break;
      end
    end
    axi_arvalid <= 1'b0;
    if (taken) begin
      accepted_at = cfg_cycle;
      for (int unsigned d = response_delay(); d > 0 && cfg_rst_n_seen; d--) @(cfg_tick);
      axi_rready <= 1'b1;
      waited = 0;
      while (cfg_rst_n_seen) begin
        @(cfg_tick);
        if (!cfg_rst_n_seen) break;
        if (rvalid_seen && rready_seen) begin
          data = rdata_seen;
          response = rresp_seen;
          completed = 1'b1;
          break;
        end
        if (++waited >= AXI_TIMEOUT) begin
          fail($sformatf("no data for the read of %h", address));
          break;
        end
      end
      axi_rready <= 1'b0;
    end
    read_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit completed);
    logic [1:0] response;
    int unsigned accepted_at;
    int unsigned answered_at;
    axi_write(address, data, strobe, response, completed, accepted_at, answered_at);
    if (!completed) return;
    mirror_write(address, data, strobe);
    if (!reg_mapped(address)) begin
      if (response != RESP_SLVERR) fail($sformatf("write of unmapped %h answered %0d", address, response));
    end else if (response != RESP_OKAY) begin
      fail($sformatf("write of %h answered %0d", address, response));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output bit completed);
    logic [1:0] response;
    int unsigned accepted_at;
    axi_read(address, data, response, completed, accepted_at);
    if (!completed) return;
    if (!reg_mapped(address)) begin
      if (response != RESP_SLVERR) fail($sformatf("read of unmapped %h answered %0d", address, response));
    end else if (response != RESP_OKAY) begin
      fail($sformatf("read of %h answered %0d", address, response));
    end
  endtask

  // a request cut by a cfg reset of the testbench is not an error, and a read cut so returns zero
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    bit completed;
    int unsigned resets = cfg_reset_count;
    reg_write(address, data, strobe, completed);
    if (!completed && cfg_reset_count == resets) fail($sformatf("write of %h did not complete", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    int unsigned resets = cfg_reset_count;
    reg_read(address, data, completed);
    if (!completed && cfg_reset_count == resets) fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h", address, value & mask, expected & mask));
    end
  endtask

  // polls a status or sticky bit until it reads as wanted
  task automatic wait_for_bit(input logic [11:0] address, input int index, input bit wanted, input int polls,
                              output bit seen);
    logic [31:0] value;
    seen = 1'b0;
    for (int n = 0; n < polls && !seen; n++) begin
      read(address, value);
      if (value[index] == wanted) seen = 1'b1;
    end
  endtask

  // resets
  task automatic core_reset_pulse(input int unsigned length);
    core_rst_n <= 1'b0;
    core_reset_count++;
    repeat (length) @(core_tick);
    core_rst_n <= 1'b1;
    core_reset_released();
  endtask

  // The decoder model and the stream checks restart here. No word of the new segment can arrive before the
  // handshake enable opens, four cycles after this edge.
  function automatic void core_reset_released();
    frame_open = 1'b0;
    superframe_bits = 0;
    bits_push();
    bits_position = bits_history.size() - 1;
    data_len_in_use = int'(mirror[REG_DATA_LEN[11:2]][10:0]);
    pending_commit = 0;
    if (!case_loaded) return;
    if (llr_mem[llr_segment_end] === LLR_SEPARATOR) llr_open_segment(llr_segment_end + 1);
    else fail("core reset with no further segment in llr.hex");
    if (est_mem[est_segment_end] === EST_SEPARATOR) est_open_segment(est_segment_end + 1);
    else fail("core reset with no further segment in est.hex");
  endfunction

  function automatic void cfg_reset_assert();
    cfg_rst_n <= 1'b0;
    cfg_reset_count++;
    mirror_reset();
  endfunction

  task automatic cfg_reset_pulse(input int unsigned length);
    @(cfg_tick);
    cfg_reset_assert();
    repeat (length) @(cfg_tick);
    cfg_rst_n <= 1'b1;
  endtask

  // events
  int unsigned events_done = 0;

  task automatic run_event(input int index);
    logic [63:0] line = event_mem[index];
    int unsigned at = line[63:32];
    int unsigned argument = 32'(line[23:0]);
    while (core_tick_cycle < at) @(core_tick);
    case (line[31:24])
      8'd1: core_reset_pulse(argument);
      8'd2: cfg_reset_pulse(argument);
      8'd3: if (at + argument > credit_hold_until) credit_hold_until = at + argument;
      8'd4: if (at + argument > est_hold_until) est_hold_until = at + argument;
      8'd5: begin
        logic [31:0] value;
        int unsigned resets = cfg_reset_count;
        read(REG_STICKY, value);
        if (cfg_reset_count != resets) begin
          $display("note: the STICKY read of the event at cycle %0d was cut by a cfg reset", at);
        end else if (!value[argument[4:0]]) begin
          fail($sformatf("STICKY bit %0d not set at cycle %0d (STICKY %h)", argument, at, value));
        end
      end
      8'd6, 8'd7, 8'd8: begin
        int unsigned turn = history_turn(index);
        while (history_open != 0 || history_reads < turn) @(cfg_tick);
        history_across_reset(line[31:24], argument);
      end
      default: fail($sformatf("events.hex line %0d has unknown code %0d", index, line[31:24]));
    endcase
    events_done++;
  endtask

  // history reads: line n of hist.hex answers the n-th HIST_ADDR write
  int unsigned history_reads = 0;
  int unsigned history_open = 0;
  int unsigned history_restarts = 0;

  task automatic history_follow_up(input int unsigned index, input logic [31:0] address);
    logic [63:0] expected = hist_mem[index];
    logic [31:0] value_i;
    logic [31:0] value_q;
    bit seen;
    if (index >= hist_total) begin
      fail($sformatf("hist.hex has no line for HIST_ADDR write %0d", index));
      history_open--;
      return;
    end
    if (expected[63:51] != {address[13:12], address[10:7], address[6:0]}) begin
      fail($sformatf("hist.hex line %0d is for another address than %h", index, address));
    end
    wait_for_bit(REG_STATUS, STATUS_HIST_DONE, 1'b1, 400, seen);

    // a later HIST_ADDR write restarted this read, so only the later address is answered
    if (index + 1 != history_reads) begin
      history_open--;
      return;
    end
    if (!seen) begin
      fail($sformatf("HIST_DONE not set after HIST_ADDR %h", address));
    end else begin
      read(REG_HIST_DATA_I, value_i);
      read(REG_HIST_DATA_Q, value_q);
      if (value_i !== 32'(signed'(expected[18:0])) || value_q !== 32'(signed'(expected[37:19]))) begin
        fail($sformatf("history slice %0d slot %0d word %0d reads %h %h, expected %h %h", address[13:12], address[10:7],
                       address[6:0], value_i, value_q, 32'(signed'(expected[18:0])), 32'(signed'(expected[37:19]))));
      end
    end
    history_open--;
  endtask

  // history reads that meet a core reset, answered by the next line of hist.hex
  task automatic history_result(input int unsigned index, input logic [31:0] address, input string situation);
    logic [63:0] expected = hist_mem[index];
    logic [31:0] value_i;
    logic [31:0] value_q;
    bit seen;
    wait_for_bit(REG_STATUS, STATUS_HIST_DONE, 1'b1, HISTORY_RESET_POLLS, seen);
    if (!seen) begin
      fail($sformatf("HIST_DONE still clear after %0d STATUS reads, HIST_ADDR %h %s", HISTORY_RESET_POLLS, address,
                     situation));
      return;
    end
    read(REG_HIST_DATA_I, value_i);
    read(REG_HIST_DATA_Q, value_q);
    if (value_i !== 32'(signed'(expected[18:0])) || value_q !== 32'(signed'(expected[37:19]))) begin
      fail($sformatf("history slice %0d slot %0d word %0d reads %h %h, expected %h %h (HIST_ADDR %h %s)",
                     address[13:12], address[10:7], address[6:0], value_i, value_q, 32'(signed'(expected[18:0])),
                     32'(signed'(expected[37:19])), address, situation));
    end
  endtask

  // These events run one at a time in the order of events.hex. They wait for their turn outside the task,
  // because Verilator gave calls that waited in it together the locals of the latest call.
  function automatic int unsigned history_turn(input int event_index);
    int unsigned turn = 0;
    for (int e = 0; e < event_index; e++) begin
      if (event_mem[e][31:24] inside {8'd6, 8'd7, 8'd8}) turn++;
    end
    return turn;
  endfunction

  task automatic history_across_reset(input logic [7:0] code, input int unsigned argument);
    int unsigned index;
    logic [63:0] expected;
    logic [31:0] address;
    bit completed;
    int unsigned offset = argument[15:8];
    int unsigned length = argument[7:0];

    history_open++;
    index = history_reads++;
    if (index >= hist_total) begin
      fail($sformatf("hist.hex has no line for history read %0d", index));
      history_open--;
      return;
    end
    expected = hist_mem[index];
    address = 32'({expected[63:62], 1'b0, expected[61:58], expected[57:51]});

    case (code)
      // written while the core logic is in reset, from the fourth edge after core_rst_n falls
      8'd6: begin
        @(core_tick);
        core_rst_n <= 1'b0;
        core_reset_count++;
        repeat (8) @(core_tick);
        reg_write(REG_HIST_ADDR, address, 4'hF, completed);
        if (!completed) fail("HIST_ADDR write during a core reset did not complete");
        repeat (argument) @(core_tick);
        core_rst_n <= 1'b1;
        core_reset_released();
        history_result(index, address, "written during a core reset");
      end

      // core_rst_n falls offset cycles after the edge that accepts the write
      8'd7: begin
        fork
          reg_write(REG_HIST_ADDR, address, 4'hF, completed);
          begin
            int unsigned waited = 0;
            do begin
              @(cfg_tick);
              waited++;
            end while (!(awready_seen && wready_seen) && waited < AXI_TIMEOUT);
            repeat (offset) @(core_tick);
            core_reset_pulse(length);
          end
        join
        if (!completed) fail("HIST_ADDR write before a core reset did not complete");
        history_result(index, address, $sformatf("written %0d cycles before a core reset of %0d cycles", offset,
                                                 length));
      end

      // the read has ended when the reset comes
      8'd8: begin
        reg_write(REG_HIST_ADDR, address, 4'hF, completed);
        if (!completed) fail("HIST_ADDR write did not complete");
        history_result(index, address, "written before a core reset");
        @(core_tick);
        core_reset_pulse(length);
        history_result(index, address, $sformatf("written before a core reset of %0d cycles, read again after it",
                                                 length));
      end
    endcase
    history_open--;
  endtask

  // register writes of a case
  bit writes_done = 1'b0;
  int unsigned commits = 0;
  int unsigned commits_pending = 0;
  int unsigned commits_cancelled = 0;

  task automatic commit_follow_up(input bit locked_before, input logic [31:0] frames_before,
                                  input bit format_error_before, input bit legal, input int length_limit,
                                  input int unsigned number);
    logic [31:0] value;
    bit seen;
    int unsigned core_resets = core_reset_count;
    int unsigned cfg_resets = cfg_reset_count;
    int unsigned deadline;

    commits++;
    if (!legal) begin
      wait_for_bit(REG_STICKY, STICKY_FORMAT_ERROR, 1'b1, 32, seen);
      if (!seen) fail("COMMIT of an illegal format did not set FORMAT_ERROR");
      return;
    end

    if (!locked_before) begin
      for (int n = 0; n < 4; n++) begin
        read(REG_STATUS, value);
        if (value[STATUS_COMMIT_PENDING] && !value[STATUS_LOCKED]) fail("COMMIT_PENDING set while unlocked");
      end
    end else begin
      seen = 1'b0;
      for (int n = 0; n < 24 && !seen; n++) begin
        read(REG_STATUS, value);
        if (value[STATUS_COMMIT_PENDING]) seen = 1'b1;
        else if (!value[STATUS_LOCKED]) break;
      end
      if (!seen) begin
        logic [31:0] frames;
        read(REG_SUPERFRAMES, frames);
        if (frames == frames_before && value[STATUS_LOCKED]) fail("COMMIT while locked did not set COMMIT_PENDING");
        pending_applied(number);
      end else begin
        commits_pending++;
        deadline = cfg_tick_cycle + length_limit + 1024;
        forever begin
          repeat (32) @(cfg_tick);
          if (cfg_reset_count == cfg_resets && core_reset_count == core_resets) read(REG_STATUS, value);
          if (cfg_reset_count != cfg_resets) begin
            while (!cfg_rst_n_seen) @(cfg_tick);
            repeat (8) @(cfg_tick);
            for (int n = 0; n < 4; n++) begin
              read(REG_STATUS, value);
              if (value[STATUS_COMMIT_PENDING]) fail("COMMIT_PENDING survived a cfg reset");
              repeat (16) @(cfg_tick);
            end
            commits_cancelled++;
            if (number == pending_commit) pending_commit = 0;
            break;
          end
          if (core_reset_count != core_resets) break;
          if (!value[STATUS_COMMIT_PENDING]) begin
            pending_applied(number);
            break;
          end
          if (cfg_tick_cycle > deadline) begin
            fail("COMMIT_PENDING still set a superframe after the COMMIT");
            break;
          end
        end
      end
    end

    if (!format_error_before && cfg_reset_count == cfg_resets) begin
      read(REG_STICKY, value);
      if (value[STICKY_FORMAT_ERROR]) fail("COMMIT of a legal format set FORMAT_ERROR");
    end
  endtask

  task automatic run_register_writes();
    for (int i = 0; i < regs_total; i++) begin
      logic [79:0] line = regs_mem[i];
      int unsigned at = line[79:48];
      logic [11:0] address = line[43:32];
      logic [31:0] data = line[31:0];
      bit commit = address[11:2] == REG_CONTROL[11:2] && data[0];
      bit restart = line[47];
      bit completed = 1'b0;
      logic [31:0] status = '0;
      logic [31:0] frames = '0;
      logic [31:0] sticky = '0;
      int length_before = mirror_length();

      if (commit) begin
        while (cfg_tick_cycle + 64 < at) @(cfg_tick);
        read(REG_STATUS, status);
        read(REG_SUPERFRAMES, frames);
        read(REG_STICKY, sticky);
      end
      while (cfg_tick_cycle < at) @(cfg_tick);
      if (address[11:2] == REG_HIST_ADDR[11:2]) begin
        if (restart) begin
          if (history_open == 0) fail($sformatf("regs.hex line %0d restarts a history read that has ended", i));
          history_restarts++;
        end
        while (history_open != 0 && !restart) @(cfg_tick);
        if (cfg_tick_cycle > at + 16) begin
          $display("note: HIST_ADDR write of regs.hex line %0d waited %0d cycles for the previous read", i,
                   cfg_tick_cycle - at);
        end
      end
      while (!completed) begin
        reg_write(address, data, 4'hF, completed);
        if (!completed) begin
          $display("note: regs.hex line %0d was cut by a cfg reset and is written again", i);
          while (!cfg_rst_n_seen) @(cfg_tick);
        end
      end
      if (address[11:2] == REG_HIST_ADDR[11:2]) begin
        automatic int unsigned index = history_reads;
        automatic logic [31:0] written = data;
        history_reads++;
        history_open++;
        fork
          history_follow_up(index, written);
        join_none
      end
      if (commit) begin
        automatic bit locked = status[STATUS_LOCKED];
        automatic bit format_error = sticky[STICKY_FORMAT_ERROR];
        automatic bit legal = mirror_format_legal();
        automatic int limit = length_before > mirror_length() ? length_before : mirror_length();
        automatic logic [31:0] frames_before = frames;
        automatic logic [31:0] header_len = mirror[REG_HEADER_LEN[11:2]];
        automatic int data_len = int'(mirror[REG_DATA_LEN[11:2]][10:0]);
        automatic int unsigned number = ++commit_number;

        // a pending COMMIT may be applied before this one arrives, and the core then checks the pending D
        // alone, so a case whose outcome hangs on that is refused
        if (legal && locked) begin
          automatic bit after_pending = pending_commit == 0 || window_legal(header_len, data_len_pending);
          automatic bit after_in_use = window_legal(header_len, data_len_in_use);
          if (after_pending && !after_in_use && pending_commit != 0) begin
            fail($sformatf("regs.hex line %0d: the COMMIT's outcome depends on when the pending COMMIT is applied", i));
          end
          legal = after_pending && after_in_use;
        end
        if (legal) begin
          bits_push();
          if (locked) begin
            data_len_pending = data_len;
            pending_commit = number;
          end else begin
            data_len_in_use = data_len;
            pending_commit = 0;
          end
        end
        fork
          commit_follow_up(locked, frames_before, format_error, legal, limit, number);
        join_none
      end
    end
    writes_done = 1'b1;
  endtask

  // directed requests, driven by hand to hold responses or to cross a reset
  bit write_presented = 1'b0;
  bit read_presented = 1'b0;
  bit write_answer_due = 1'b0;
  bit read_answer_due = 1'b0;

  task automatic present_write(input logic [11:0] address, input logic [31:0] data);
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    write_presented = 1'b1;
  endtask

  task automatic present_read(input logic [11:0] address);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    read_presented = 1'b1;
  endtask

  task automatic await_accept();
    int unsigned waited = 0;
    while ((write_presented || read_presented) && waited < AXI_TIMEOUT) begin
      @(cfg_tick);
      waited++;
      if (write_presented && awready_seen && wready_seen) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        write_presented = 1'b0;
        write_answer_due = 1'b1;
      end
      if (read_presented && arready_seen) begin
        axi_arvalid <= 1'b0;
        read_presented = 1'b0;
        read_answer_due = 1'b1;
      end
    end
    if (waited >= AXI_TIMEOUT) fail("directed request not accepted");
  endtask

  // A request accepted while the answers due on entry are collected keeps its answer for the next call.
  task automatic take_answers(output logic [31:0] data);
    int unsigned waited = 0;
    bit collect_write = write_answer_due;
    bit collect_read = read_answer_due;
    data = '0;
    axi_bready <= collect_write;
    axi_rready <= collect_read;
    while ((collect_write || collect_read) && waited < AXI_TIMEOUT) begin
      @(cfg_tick);
      waited++;
      if (collect_write && bvalid_seen && bready_seen) begin
        axi_bready <= 1'b0;
        collect_write = 1'b0;
        write_answer_due = 1'b0;
      end
      if (collect_read && rvalid_seen && rready_seen) begin
        axi_rready <= 1'b0;
        collect_read = 1'b0;
        read_answer_due = 1'b0;
        data = rdata_seen;
      end
      if (write_presented && awready_seen && wready_seen) begin
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        write_presented = 1'b0;
        write_answer_due = 1'b1;
      end
      if (read_presented && arready_seen) begin
        axi_arvalid <= 1'b0;
        read_presented = 1'b0;
        read_answer_due = 1'b1;
      end
    end
    if (waited >= AXI_TIMEOUT) fail("directed request not answered");
  endtask

  // a reset ends every request in progress
  function automatic void forget_requests();
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_arvalid <= 1'b0;
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    write_presented = 1'b0;
    read_presented = 1'b0;
    write_answer_due = 1'b0;
    read_answer_due = 1'b0;
  endfunction

  // directed run: register rules
  logic [11:0] rw_registers [$];
  logic [11:0] ro_registers [$];

  function automatic void list_registers();
    for (int w = 0; w < 64; w++) begin
      logic [11:0] address = 12'(w * 4);
      if (reg_mapped(address)) begin
        if (reg_write_mask(address) != 0) rw_registers.push_back(address);
        else if (address != REG_STICKY) ro_registers.push_back(address);
      end
    end
  endfunction

  task automatic check_all_registers();
    foreach (rw_registers[n]) expect_register(rw_registers[n], mirror[rw_registers[n][11:2]]);
  endtask

  task automatic commit_and_check(input bit legal);
    logic [31:0] value;
    bit seen;
    write(REG_STICKY, STICKY_BITS);
    write(REG_CONTROL, mirror[REG_CONTROL[11:2]] | 32'h1);
    if (mirror_format_legal() != legal) fail("format table of the testbench disagrees with its own check");
    wait_for_bit(REG_STICKY, STICKY_FORMAT_ERROR, 1'b1, legal ? 8 : 32, seen);
    if (seen == legal) begin
      fail($sformatf("COMMIT of %s format: FORMAT_ERROR %0b (H %0d P %0d D %0d M %h MOD %h L %h)",
                     legal ? "a legal" : "an illegal", seen, mirror[REG_HEADER_LEN[11:2]], mirror[REG_PERIODS[11:2]],
                     mirror[REG_DATA_LEN[11:2]], mirror[REG_SYNC_MISS_LIMIT[11:2]], mirror[REG_MODCOD[11:2]],
                     mirror[REG_LOOP[11:2]]));
    end
    read(REG_STATUS, value);
    if (value[STATUS_COMMIT_PENDING]) fail("COMMIT_PENDING set while unlocked");
    expect_register(REG_CONTROL, mirror[REG_CONTROL[11:2]]);
  endtask

  task automatic format_case(input logic [11:0] address, input logic [31:0] value, input bit legal);
    logic [31:0] previous = mirror[address[11:2]];
    write(address, value);
    commit_and_check(legal);
    write(address, previous);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_done;
    bit read_done;
    bit seen;
    int unsigned write_at;
    int unsigned answer_at;
    int unsigned read_at;
    int unsigned same_cycle = 0;
    logic [11:0] unmapped [11] = '{12'h038, 12'h03C, 12'h060, 12'h07C, 12'h084, 12'h098, 12'h0FC, 12'h100,
                                   12'h7FC, 12'h810, 12'hFFC};

    list_registers();
    repeat (16) @(cfg_tick);

    // reset values
    foreach (rw_registers[n]) expect_register(rw_registers[n], reg_reset_value(rw_registers[n]));
    foreach (ro_registers[n]) expect_register(ro_registers[n], reg_reset_value(ro_registers[n]));
    expect_register(REG_STICKY, 32'h0);

    // addresses outside the map
    foreach (unmapped[n]) begin
      expect_register(unmapped[n], 32'h0);
      write(unmapped[n], 32'hFFFF_FFFF);
    end
    check_all_registers();

    // writes to read-only registers change nothing
    foreach (ro_registers[n]) write(ro_registers[n], next_random(data_random));
    foreach (ro_registers[n]) expect_register(ro_registers[n], reg_reset_value(ro_registers[n]));

    // every field, with address bits 1 and 0 ignored
    for (int pass = 0; pass < 3; pass++) begin
      foreach (rw_registers[n]) begin
        value = next_random(data_random);
        if (rw_registers[n] == REG_CONTROL) value[0] = 1'b0;
        if (rw_registers[n] != REG_HIST_ADDR) write(rw_registers[n] | 12'(pass + 1), value);
      end
      check_all_registers();
    end

    // byte lanes
    foreach (rw_registers[n]) begin
      if (rw_registers[n] == REG_HIST_ADDR) continue;
      for (int lane = 0; lane < 4; lane++) begin
        value = next_random(data_random);
        if (rw_registers[n] == REG_CONTROL) value[0] = 1'b0;
        write(rw_registers[n], value, 4'(1 << lane));
        expect_register(rw_registers[n], mirror[rw_registers[n][11:2]]);
      end
      write(rw_registers[n], 32'hFFFF_FFFE, 4'h0);
      expect_register(rw_registers[n], mirror[rw_registers[n][11:2]]);
    end

    // read and write of one register together, the read started up to three cycles later
    for (int offset = 0; offset < 8; offset++) begin
      logic [11:0] address = offset[0] ? REG_HEADER_LEN : REG_SYNC_THRESHOLD;
      logic [31:0] old_value = mirror[address[11:2]];
      logic [31:0] new_value = next_random(data_random) & reg_write_mask(address);
      logic [31:0] seen_value;
      fork
        axi_write(address, new_value, 4'hF, write_response, write_done, write_at, answer_at);
        begin
          repeat (offset / 2) @(cfg_tick);
          axi_read(address, seen_value, read_response, read_done, read_at);
        end
      join
      mirror_write(address, new_value, 4'hF);
      if (read_at == write_at) same_cycle++;
      if (read_at <= write_at && seen_value !== old_value) begin
        fail($sformatf("read accepted with or before a write returned %h, not the old %h", seen_value, old_value));
      end
      if (read_at > answer_at && seen_value !== new_value) begin
        fail($sformatf("read accepted after a write was answered returned %h, not the new %h", seen_value, new_value));
      end
    end
    $display("note: %0d of 8 read and write pairs of one register were accepted in one cycle", same_cycle);

    // a second request waits while a response is held
    @(cfg_tick);
    present_write(REG_SUM_SHIFT, 32'h5);
    present_read(REG_PERIODS);
    await_accept();
    mirror_write(REG_SUM_SHIFT, 32'h5, 4'hF);
    repeat (4) @(cfg_tick);
    if (!bvalid_seen || !rvalid_seen) fail("response not held while its ready is low");
    present_write(REG_SYNC_MISS_LIMIT, 32'h9);
    present_read(REG_SUM_SHIFT);
    repeat (8) @(cfg_tick);
    take_answers(value);
    if (value !== mirror[REG_PERIODS[11:2]]) fail($sformatf("PERIODS read under a held response returned %h", value));
    await_accept();
    take_answers(value);
    if (value !== 32'h5) fail($sformatf("SUM_SHIFT read after its write was answered returned %h", value));
    mirror_write(REG_SYNC_MISS_LIMIT, 32'h9, 4'hF);
    check_all_registers();

    // an address without its data, or data without its address, is not accepted
    @(cfg_tick);
    axi_awaddr <= REG_SUM_SHIFT;
    axi_wdata <= 32'h7;
    axi_wstrb <= 4'hF;
    axi_awvalid <= 1'b1;
    repeat (8) @(cfg_tick);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b1;
    repeat (8) @(cfg_tick);
    axi_awvalid <= 1'b1;
    write_presented = 1'b1;
    await_accept();
    take_answers(value);
    mirror_write(REG_SUM_SHIFT, 32'h7, 4'hF);
    check_all_registers();

    // an extra credit sets CREDIT_ERROR, which only a write of 1 in an enabled lane clears
    credit_pulses = 1;
    wait_for_bit(REG_STICKY, STICKY_CREDIT_ERROR, 1'b1, 16, seen);
    if (!seen) fail("a credit above 64 did not set CREDIT_ERROR");
    write(REG_STICKY, 32'h0);
    expect_register(REG_STICKY, 32'h8);
    write(REG_STICKY, 32'h8, 4'b1110);
    expect_register(REG_STICKY, 32'h8);
    write(REG_STICKY, 32'h37);
    expect_register(REG_STICKY, 32'h8);
    write(REG_STICKY, 32'h8, 4'b0001);
    expect_register(REG_STICKY, 32'h0);

    // a bit that the core sets while it is cleared stays set
    credit_force = 1'b1;
    wait_for_bit(REG_STICKY, STICKY_CREDIT_ERROR, 1'b1, 16, seen);
    if (!seen) fail("credits held high did not set CREDIT_ERROR");
    for (int n = 0; n < 4; n++) begin
      write(REG_STICKY, 32'h8);
      expect_register(REG_STICKY, 32'h8);
    end
    credit_force = 1'b0;
    repeat (16) @(cfg_tick);
    write(REG_STICKY, 32'h8);
    expect_register(REG_STICKY, 32'h0);

    // format check of COMMIT, at each limit
    mirror_reset();
    foreach (rw_registers[n]) write(rw_registers[n], reg_reset_value(rw_registers[n]));
    commit_and_check(1'b1);
    format_case(REG_HEADER_LEN, 32'd269, 1'b0);
    format_case(REG_HEADER_LEN, 32'd270, 1'b1);
    format_case(REG_HEADER_LEN, 32'd4095, 1'b1);
    format_case(REG_PERIODS, 32'd0, 1'b0);
    format_case(REG_PERIODS, 32'd1023, 1'b1);
    format_case(REG_DATA_LEN, 32'(17 * DELAY_TAPS + 7), 1'b0);
    format_case(REG_DATA_LEN, 32'(17 * DELAY_TAPS + 8), 1'b1);
    format_case(REG_DATA_LEN, 32'd1984, 1'b1);
    format_case(REG_DATA_LEN, 32'd1985, 1'b0);
    format_case(REG_SYNC_MISS_LIMIT, 32'd0, 1'b0);
    format_case(REG_SYNC_MISS_LIMIT, 32'd15, 1'b1);
    format_case(REG_MODCOD, 32'h0000_0F04, 1'b1);
    format_case(REG_MODCOD, 32'h0000_0405, 1'b0);
    format_case(REG_MODCOD, 32'h0000_0407, 1'b0);
    format_case(REG_LOOP, 32'h0000_170F, 1'b1);
    format_case(REG_LOOP, 32'h0000_1806, 1'b0);

    // the report window needs HEADER_LEN + DATA_LEN of at least 81 * DELAY_TAPS + 40
    write(REG_HEADER_LEN, 32'd270);
    format_case(REG_DATA_LEN, 32'(MIN_HEADER_AND_DATA - 270), 1'b1);
    format_case(REG_DATA_LEN, 32'(MIN_HEADER_AND_DATA - 271), 1'b0);
    write(REG_DATA_LEN, 32'(17 * DELAY_TAPS + 8));
    format_case(REG_HEADER_LEN, 32'(MIN_HEADER_AND_DATA - 17 * DELAY_TAPS - 8), 1'b1);
    format_case(REG_HEADER_LEN, 32'(MIN_HEADER_AND_DATA - 17 * DELAY_TAPS - 9), 1'b0);
    write(REG_HEADER_LEN, 32'd720);
    write(REG_DATA_LEN, 32'd1916);

    // history read with no report in progress
    write(REG_HIST_ADDR, 32'h0000_2A85);
    wait_for_bit(REG_STATUS, STATUS_HIST_DONE, 1'b1, 32, seen);
    if (!seen) fail("HIST_DONE not set after a HIST_ADDR write");
    expect_register(REG_HIST_ADDR, 32'h0000_2A85 & reg_write_mask(REG_HIST_ADDR));
  endtask

  // directed run: reset rules
  task automatic test_resets();
    logic [31:0] value;
    bit seen;

    repeat (16) @(cfg_tick);
    write(REG_HEADER_LEN, 32'd1000);
    write(REG_SYNC_THRESHOLD, 32'd300);

    // core reset alone with reads going on
    fork
      begin
        @(cfg_tick);
        core_reset_pulse(64);
      end
      begin
        repeat (12) @(cfg_tick);
        expect_register(REG_STATUS, 32'h0);
        expect_register(REG_SUPERFRAMES, 32'h0);
        expect_register(REG_FREQ, 32'h0);
        expect_register(REG_HEADER_LEN, 32'd1000);
      end
    join
    present_read(REG_SYNC_THRESHOLD);
    await_accept();
    take_answers(value);
    if (value !== 32'd300) fail($sformatf("SYNC_THRESHOLD reads %h as the core reset ends", value));
    expect_register(REG_ID, CHIP_ID);
    expect_register(REG_HEADER_LEN, 32'd1000);

    // the credit count is back at 64 after a core reset of the minimum width
    @(cfg_tick);
    core_reset_pulse(4);
    repeat (8) @(cfg_tick);
    write(REG_STICKY, STICKY_BITS);
    credit_pulses = 1;
    wait_for_bit(REG_STICKY, STICKY_CREDIT_ERROR, 1'b1, 16, seen);
    if (!seen) fail("a credit above 64 after a core reset did not set CREDIT_ERROR");
    write(REG_STICKY, STICKY_BITS);

    // cfg reset while a write response is held, then a read in the first cycle after it
    @(cfg_tick);
    present_write(REG_PERIODS, 32'd17);
    await_accept();
    repeat (4) @(cfg_tick);
    if (!bvalid_seen) fail("write response not held while bready_seen is low");
    cfg_reset_assert();
    repeat (4) @(cfg_tick);
    cfg_rst_n <= 1'b1;
    forget_requests();
    present_read(REG_HEADER_LEN);
    await_accept();
    take_answers(value);
    if (value !== 32'd720) fail($sformatf("HEADER_LEN reads %h in the first access after a cfg reset", value));
    expect_register(REG_PERIODS, 32'd309);

    // cfg reset while read data is held
    @(cfg_tick);
    present_read(REG_ID);
    await_accept();
    repeat (4) @(cfg_tick);
    if (!rvalid_seen) fail("read data not held while rready_seen is low");
    cfg_reset_assert();
    repeat (6) @(cfg_tick);
    cfg_rst_n <= 1'b1;
    forget_requests();
    expect_register(REG_ID, CHIP_ID);

    // requests presented during a cfg reset are taken only after it
    @(cfg_tick);
    cfg_reset_assert();
    repeat (3) @(cfg_tick);
    present_write(REG_DATA_LEN, 32'd500);
    present_read(REG_SYNC_THRESHOLD);
    repeat (8) @(cfg_tick);
    cfg_rst_n <= 1'b1;
    await_accept();
    take_answers(value);
    if (value !== 32'd400) fail($sformatf("SYNC_THRESHOLD reads %h after a cfg reset", value));
    mirror_write(REG_DATA_LEN, 32'd500, 4'hF);
    expect_register(REG_DATA_LEN, 32'd500);

    // both resets together, and a read as they end
    write(REG_HEADER_LEN, 32'd900);
    @(cfg_tick);
    core_rst_n <= 1'b0;
    core_reset_count++;
    cfg_reset_assert();
    repeat (5) @(cfg_tick);
    core_rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    core_reset_released();
    present_read(REG_HEADER_LEN);
    await_accept();
    take_answers(value);
    if (value !== 32'd720) fail($sformatf("HEADER_LEN reads %h after both resets", value));
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_STICKY, 32'h0);
  endtask

  // end of run
  task automatic finish_run();
    int unsigned total;
    if (finished) return;
    finished = 1'b1;
    total = error_count + u_checks.error_count;
    if (case_loaded) begin
      $display("llr words %0d (superframes cut %0d), report words %0d, reports %0d (cut %0d)",
               llr_received, llr_cuts, est_received, reports_received, reports_cut);
      $display("commits %0d (%0d pending while locked, %0d of them cancelled by a cfg reset), history reads %0d",
               commits, commits_pending, commits_cancelled, history_reads);
      if (history_restarts != 0) $display("history reads restarted %0d", history_restarts);
      $display("LLR latency at most %0d cycles, limit %0d", latency_worst, LLR_LATENCY);
    end
    if (total == 0 && case_loaded) begin
      $display("FIGURE symbols %0d", symbols_accepted);
      $display("FIGURE cycles %0d", symbols_accepted == 0 ? 0 : last_symbol_cycle - first_symbol_cycle + 1);
    end
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  task automatic final_case_checks();
    logic [31:0] value;
    if (llr_mem[llr_segment_end] === LLR_SEPARATOR) fail("llr.hex holds more segments than there were core resets");
    if (llr_missing() != 0) fail($sformatf("%0d expected LLR words did not arrive", llr_missing()));
    if (est_mem[est_segment_end] === EST_SEPARATOR) fail("est.hex holds more segments than there were core resets");
    if (reports_may_cut) begin
      if (est_in_report) fail("a report was still being sent at the end of the run");
      if (!est_final_report_seen) fail("the last expected report did not arrive whole");
    end else if (est_position != est_segment_end) begin
      fail($sformatf("%0d expected report words did not arrive", est_segment_end - est_position));
    end
    if (frame_open) fail("a report was still being sent at the end of the run");
    if (events_done != event_total) fail($sformatf("%0d of %0d events had not run by the end", events_done, event_total));
    while (history_open != 0) @(cfg_tick);
    if (history_reads != hist_total) fail($sformatf("%0d history reads for %0d lines of hist.hex", history_reads, hist_total));
    read(REG_STICKY, value);
    if ((value & STICKY_BITS & ~sticky_named) != 0) begin
      fail($sformatf("STICKY reads %h at the end, with bits set that no event names", value));
    end

    // status of the model at the end
    read(REG_STATUS, value);
    if ((value & STATUS_END_MASK) !== meta_mem[5]) begin
      fail($sformatf("STATUS reads %h at the end, expected %h in the bits %h", value, meta_mem[5], STATUS_END_MASK));
    end
    read(REG_SUPERFRAMES, value);
    if (value !== meta_mem[4]) fail($sformatf("SUPERFRAMES reads %0d at the end, expected %0d", value, meta_mem[4]));
    read(REG_FREQ, value);
    if (value !== 32'(signed'(meta_mem[3][23:0]))) begin
      fail($sformatf("FREQ reads %h at the end, expected %h", value, 32'(signed'(meta_mem[3][23:0]))));
    end
  endtask

  always @(posedge core_clk) begin
    if (running && !finished) begin
      if (cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: run still going at cycle %0d", cycle));
        finish_run();
      end else if (error_count + u_checks.error_count >= ERROR_LIMIT) begin
        finish_run();
      end
    end
  end

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    est_random = 32'h9E37_79B9 ^ seed;
    credit_random = 32'h85EB_CA6B ^ (seed << 1);
    axi_random = 32'hC2B2_AE35 ^ (seed << 2);
    data_random = 32'h27D4_EB2F ^ (seed << 3);
    scan_random = 32'h1656_67B1 ^ (seed << 4);
    est_pattern = seed != 0;
    mirror_reset();
    bits_push();

    if (test_name == "registers") directed = 1'b1;
    else if (test_name == "") begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end else begin
      load_case(test_name);
      llr_open_segment(0);
      est_open_segment(0);
    end

    // both resets low for eight cfg_clk cycles, released together on a cfg_clk edge
    repeat (8) @(cfg_tick);
    core_rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    running <= 1'b1;
    @(cfg_tick);

    if (directed) begin
      test_registers();
      test_resets();
    end else begin
      for (int e = 0; e < event_total; e++) begin
        automatic int index = e;
        fork
          run_event(index);
        join_none
      end
      fork
        run_register_writes();
      join_none
      while (cfg_tick_cycle < run_end || !writes_done) @(cfg_tick);
      final_case_checks();
    end
    repeat (8) @(cfg_tick);
    finish_run();
  end

endmodule
