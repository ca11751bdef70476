set core_period 10000
source [file join [file dirname [info script]] demod_clocks.sdc]

# shift mode: the scan enable is held high, so every chain shifts and the
# clock gates are open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] demod_ports.sdc]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
