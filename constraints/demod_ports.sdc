source /opt/signoff/sdc.tcl

# every pin gives half the period to the top, counted from the mean clock
# arrival at the partition's own registers
set outside [at_mean_arrival core_clk]
set half_period [expr {$core_period / 2.0}]

# tagged symbols
set symbols [get_ports {sym_valid sym_i[*] sym_q[*] sym_kind[*] sym_rot[*] sym_sof}]
set_input_delay {*}$outside -max $half_period $symbols
set_input_delay {*}$outside -min 0 $symbols

# control
set control [get_ports {ctl_reset ctl_modcod[*] ctl_llr_shift[*] ctl_kp_shift[*] ctl_ki_shift[*] ctl_ambig_en ctl_eq_taps[*]}]
set_input_delay {*}$outside -max $half_period $control
set_input_delay {*}$outside -min 0 $control

# llr link
set llr_outputs [get_ports {llr_valid llr_data[*] llr_bits[*] llr_sof}]
set_output_delay {*}$outside -max $half_period $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs
set_input_delay {*}$outside -max $half_period [get_ports llr_credit]
set_input_delay {*}$outside -min 0 [get_ports llr_credit]

# status
set status [get_ports {stat_freq[*] stat_overflow stat_credit_error}]
set_output_delay {*}$outside -max $half_period $status
set_output_delay {*}$outside -min 0 $status

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $half_period $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
