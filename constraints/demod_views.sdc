set core_period 677.9
source [file join [file dirname [info script]] demod_clocks.sdc]

# no driving cell on the inputs, because the timing model would add the
# driver of the clock port to every arc of the view
source [file join [file dirname [info script]] demod_ports.sdc]
