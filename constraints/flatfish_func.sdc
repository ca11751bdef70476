set core_period 677.9
set cfg_period 1355.8
set scan_share 0.3
source [file join [file dirname [info script]] flatfish_clocks.sdc]

# functional mode: the scan enable is held low, so the scan muxes pass
# functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] flatfish_ports.sdc]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# scan data
# scan_en is held at 0, so every scan flop inside the partitions takes its
# functional input, but their timing views cannot follow that case and still
# time scan_in to the first flop of each chain. The partitions' equivalence
# proofs, with scan_en at 0, show that scan_in reaches no register here, so
# only setup is cut and hold stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]

# each top chain runs from one partition's scan_out into the next partition's
# scan_in and then into the top's first scan flop of that chain. Those inputs
# are as dead at scan_en 0 (the partitions' proofs above, and the top's own
# equivalence proof at scan_en 0 for its scan flops), so setup through the
# partitions' scan_out pins is cut as well.
set_false_path -setup -through [get_pins {u_slice*/scan_out[*] u_demod/scan_out[*]}]
