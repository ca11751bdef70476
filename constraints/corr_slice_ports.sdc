source /opt/signoff/sdc.tcl

# every pin gives half the period to the top, counted from the mean clock
# arrival at the slice's own registers
set outside [at_mean_arrival core_clk]
set half_period [expr {$core_period / 2.0}]

# pilot broadcast
set pilot [get_ports {pilot_valid pilot_i[*] pilot_q[*] pilot_rot[*] pilot_chip[*] pilot_first pilot_slot[*]}]
set_input_delay {*}$outside -max $half_period $pilot
set_input_delay {*}$outside -min 0 $pilot

# control
set control [get_ports {ctl_reset ctl_sum_shift[*] slice_index[*]}]
set_input_delay {*}$outside -max $half_period $control
set_input_delay {*}$outside -min 0 $control

# estimate reader
set requests [get_ports {est_rd_en est_rd_hist est_rd_addr[*]}]
set_input_delay {*}$outside -max $half_period $requests
set_input_delay {*}$outside -min 0 $requests
set replies [get_ports {est_rd_valid est_rd_data[*] est_spare}]
set_output_delay {*}$outside -max $half_period $replies
set_output_delay {*}$outside -min 0 $replies

# status
set status [get_ports stat_dump_done]
set_output_delay {*}$outside -max $half_period $status
set_output_delay {*}$outside -min 0 $status

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $half_period $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
