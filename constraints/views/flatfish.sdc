set core_period 677.9
set cfg_period 1355.8
set scan_share 0.3
source [file join [file dirname [info script]] .. flatfish_clocks.sdc]

# no driving cell on the inputs, because the timing model would add the
# driver of the clock port to every arc of the view
source [file join [file dirname [info script]] .. flatfish_ports.sdc]
