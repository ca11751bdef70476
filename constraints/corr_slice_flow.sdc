set core_period 677.9
source [file join [file dirname [info script]] corr_slice_clocks.sdc]

# scan_en stays free here, unlike in the sign-off modes, so that the layout
# also repairs hold on the shift paths
source [file join [file dirname [info script]] corr_slice_ports.sdc]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
