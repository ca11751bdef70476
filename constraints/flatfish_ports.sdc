source /opt/signoff/sdc.tcl

# port budgets count from the mean clock arrival at the top's own registers
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# symbol input, west edge
set symbols [get_ports {sym_valid sym_i[*] sym_q[*]}]
set_input_delay {*}$core_outside -max 280 $symbols
set_input_delay {*}$core_outside -min 0 $symbols

# llr link, east edge
set llr_outputs [get_ports {llr_valid llr_data[*] llr_bits[*] llr_sof}]
set_output_delay {*}$core_outside -max 300 $llr_outputs
set_output_delay {*}$core_outside -min 0 $llr_outputs
set_input_delay {*}$core_outside -max 300 [get_ports llr_credit]
set_input_delay {*}$core_outside -min 0 [get_ports llr_credit]

# estimate link, north edge
set est_outputs [get_ports {est_valid est_data[*] est_last}]
set_output_delay {*}$core_outside -max 340 $est_outputs
set_output_delay {*}$core_outside -min 0 $est_outputs
set_input_delay {*}$core_outside -max 340 [get_ports est_ready]
set_input_delay {*}$core_outside -min 0 [get_ports est_ready]

# axi4-lite, north edge
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$cfg_outside -max 600 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 600 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# resets
# core_rst_n and cfg_rst_n are asserted asynchronously and reach only the first
# stage of their synchronizers, so they are bounded to one core period and
# take no hold check
set resets [get_ports {core_rst_n cfg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# scan
# chains 0 to 7 shift on core_clk and chain 8 on cfg_clk. The tester drives
# the enable early, which leaves most of the period to its buffer tree
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.1 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max [expr {$scan_share * $cfg_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max [expr {$scan_share * $cfg_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[8]}]
