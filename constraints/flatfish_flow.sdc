set core_period 677.9
set cfg_period 1355.8

# the chains shift at 10 ns, so at the functional period the flow needs only
# their hold, and the scan ports take no outside delay here
set scan_share 0.0
source [file join [file dirname [info script]] flatfish_clocks.sdc]

# scan_en stays free here, unlike in the sign-off modes, so that the layout
# also repairs hold on the shift paths
source [file join [file dirname [info script]] flatfish_ports.sdc]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# the partitions' chains run into each other across the die, and like the scan
# ports they need only hold here
set_false_path -setup -through [get_pins {u_slice*/scan_out[*] u_demod/scan_out[*]}]
