`timescale 1ns/1ps

module flatfish_port_checks (
  input logic        core_clk,
  input logic        cfg_clk,
  input logic        core_rst_n,
  input logic        cfg_rst_n,
  input logic        released,
  input logic        finished,

  input logic        llr_valid,
  input logic [35:0] llr_data,
  input logic [2:0]  llr_bits,
  input logic        llr_sof,
  input logic        est_valid,
  input logic [63:0] est_data,
  input logic        est_last,
  input logic        est_ready,

  input logic        axi_awvalid,
  input logic        axi_awready,
  input logic        axi_wvalid,
  input logic        axi_wready,
  input logic        axi_bvalid,
  input logic        axi_bready,
  input logic [1:0]  axi_bresp,
  input logic        axi_arvalid,
  input logic        axi_arready,
  input logic        axi_rvalid,
  input logic        axi_rready,
  input logic [31:0] axi_rdata,
  input logic [1:0]  axi_rresp,

  input logic        scan_en,
  input logic [8:0]  scan_out
);

  // minimum reset width, in cycles of the reset's own clock
  localparam int MIN_RESET = 4;

  int unsigned error_count = 0;

  function automatic void report(string message);
    if (finished) return;
    error_count++;
    if (error_count <= 20) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // reset windows
  // The logic enters reset at the fourth edge after its reset input falls and leaves it at the fourth edge
  // after the input rises, and the enable of the handshake outputs closes one edge before and opens one edge
  // after. An output must therefore be low from the fourth low sample of the input until the fifth edge
  // after the last low sample.
  int unsigned core_low_run = 0;
  int unsigned core_last_run = 0;
  int unsigned core_since_low = 0;
  int unsigned cfg_low_run = 0;
  int unsigned cfg_last_run = 0;
  int unsigned cfg_since_low = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_low_run < 1000) core_low_run <= core_low_run + 1;
      core_since_low <= 0;
    end else begin
      if (core_low_run != 0) core_last_run <= core_low_run;
      core_low_run <= 0;
      if (core_since_low < 1000) core_since_low <= core_since_low + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (cfg_low_run < 1000) cfg_low_run <= cfg_low_run + 1;
      cfg_since_low <= 0;
    end else begin
      if (cfg_low_run != 0) cfg_last_run <= cfg_low_run;
      cfg_low_run <= 0;
      if (cfg_since_low < 1000) cfg_since_low <= cfg_since_low + 1;
    end
  end

  logic core_idle_required;
  logic cfg_idle_required;
  logic core_reset_zone;
  logic cfg_reset_zone;

  always_comb begin
    core_idle_required = (!core_rst_n && core_low_run + 1 >= 4)
                       || (core_rst_n && core_since_low + 1 <= 5
                           && (core_low_run >= MIN_RESET || core_last_run >= MIN_RESET));
    cfg_idle_required = (!cfg_rst_n && cfg_low_run + 1 >= 4)
                      || (cfg_rst_n && cfg_since_low + 1 <= 5
                          && (cfg_low_run >= MIN_RESET || cfg_last_run >= MIN_RESET));
    core_reset_zone = !released || !core_rst_n || core_since_low < 7;
    cfg_reset_zone = !released || !cfg_rst_n || cfg_since_low < 7;
  end

  core_ports_idle: assert property (@(posedge core_clk) core_idle_required |-> !llr_valid && !est_valid)
    else report($sformatf("llr_valid %0b or est_valid %0b high while the core is in reset", llr_valid, est_valid));

  cfg_ports_idle: assert property (@(posedge cfg_clk)
      cfg_idle_required |-> !axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid)
    else report("AXI handshake output high while the cfg logic is in reset");

  // estimate link
  est_held: assert property (@(posedge core_clk) disable iff (core_reset_zone)
      est_valid && !est_ready |=> est_valid && $stable(est_data) && $stable(est_last))
    else report("est_valid, est_data or est_last changed before the word was taken");

  // AXI4-Lite slave rules
  int unsigned writes_open = 0;
  int unsigned reads_open = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      writes_open <= 0;
      reads_open <= 0;
    end else begin
      writes_open <= writes_open + ((axi_awvalid && axi_awready) ? 1 : 0) - ((axi_bvalid && axi_bready) ? 1 : 0);
      reads_open <= reads_open + ((axi_arvalid && axi_arready) ? 1 : 0) - ((axi_rvalid && axi_rready) ? 1 : 0);
    end
  end

  aw_w_together: assert property (@(posedge cfg_clk) disable iff (cfg_reset_zone) axi_awready == axi_wready)
    else report("axi_awready and axi_wready differ");

  aw_needs_both: assert property (@(posedge cfg_clk) disable iff (cfg_reset_zone)
      axi_awready |-> axi_awvalid && axi_wvalid)
    else report("write accepted without both axi_awvalid and axi_wvalid");

  ar_needs_valid: assert property (@(posedge cfg_clk) disable iff (cfg_reset_zone) axi_arready |-> axi_arvalid)
    else report("axi_arready without axi_arvalid");

  one_write: assert property (@(posedge cfg_clk) disable iff (cfg_reset_zone)
      axi_awready |-> writes_open == 0 && !axi_bvalid)
    else report("write accepted while another write is in progress");

  one_read: assert property (@(posedge cfg_clk) disable iff (cfg_reset_zone)
      axi_arready |-> reads_open == 0 && !axi_rvalid)
    else report("read accepted while another read is in progress");

  b_after_write: assert property (@(posedge cfg_clk) disable iff (cfg_reset_zone) axi_bvalid |-> writes_open == 1)
    else report("axi_bvalid without an accepted write");

  r_after_read: assert property (@(posedge cfg_clk) disable iff (cfg_reset_zone) axi_rvalid |-> reads_open == 1)
    else report("axi_rvalid without an accepted read");

  r_next_cycle: assert property (@(posedge cfg_clk) disable iff (cfg_reset_zone)
      axi_arvalid && axi_arready |=> axi_rvalid)
    else report("axi_rvalid did not follow axi_arready in the next cycle");

  b_held: assert property (@(posedge cfg_clk) disable iff (cfg_reset_zone)
      axi_bvalid && !axi_bready |=> axi_bvalid && $stable(axi_bresp))
    else report("axi_bvalid or axi_bresp changed before axi_bready");

  r_held: assert property (@(posedge cfg_clk) disable iff (cfg_reset_zone)
      axi_rvalid && !axi_rready |=> axi_rvalid && $stable(axi_rdata) && $stable(axi_rresp))
    else report("axi_rvalid, axi_rdata or axi_rresp changed before axi_rready");

  b_dropped: assert property (@(posedge cfg_clk) disable iff (cfg_reset_zone) axi_bvalid && axi_bready |=> !axi_bvalid)
    else report("axi_bvalid still high after its response was taken");

  r_dropped: assert property (@(posedge cfg_clk) disable iff (cfg_reset_zone) axi_rvalid && axi_rready |=> !axi_rvalid)
    else report("axi_rvalid still high after its data was taken");

  b_code: assert property (@(posedge cfg_clk) disable iff (cfg_reset_zone)
      axi_bvalid |-> axi_bresp == 2'd0 || axi_bresp == 2'd2)
    else report($sformatf("axi_bresp %0d is neither OKAY nor SLVERR", axi_bresp));

  r_code: assert property (@(posedge cfg_clk) disable iff (cfg_reset_zone)
      axi_rvalid |-> axi_rresp == 2'd0 || (axi_rresp == 2'd2 && axi_rdata == 32'h0))
    else report($sformatf("read response %0d with data %h", axi_rresp, axi_rdata));

  // scan outputs in functional mode
  scan_quiet: assert property (@(posedge core_clk) released && !scan_en |-> scan_out == 9'h0)
    else report($sformatf("scan_out %h in functional mode", scan_out));

  // unknown outputs, seen only by a four-state simulator
  always @(posedge core_clk) begin
    if (released && core_rst_n && core_since_low > 5) begin
      if ($isunknown({llr_valid, est_valid, scan_out})) report("unknown value on llr_valid, est_valid or scan_out");
      if (llr_valid && $isunknown({llr_data, llr_bits, llr_sof})) report("unknown LLR word");
      if (est_valid && $isunknown({est_data, est_last})) report("unknown report word");
    end
  end

  always @(posedge cfg_clk) begin
    if (released && cfg_rst_n && cfg_since_low > 5) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) report("unknown AXI handshake output");
      if (axi_bvalid && $isunknown(axi_bresp)) report("unknown axi_bresp");
      if (axi_rvalid && $isunknown({axi_rdata, axi_rresp})) report("unknown read data");
    end
  end

endmodule
