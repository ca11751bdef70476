# pins
# the symbol stream, settings, status and scan meet the band at the middle of
# the west edge, on M4 and M6 so that all of them fit within the band's
# height. The LLR link leaves from the middle of the east edge.
set llr_ports {}
set west_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[string match llr_* $name]} {
    lappend llr_ports $name
  } else {
    lappend west_inputs $name
  }
}
set west_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[string match llr_* $name]} {
    lappend llr_ports $name
  } else {
    lappend west_outputs $name
  }
}

set middle [expr {$die_height / 2.0}]
set west_from [expr {$middle - $west_pin_span / 2.0}]
set west_to [expr {$middle + $west_pin_span / 2.0}]
set_io_pin_constraint -pin_names [concat $west_inputs $west_outputs] -region left:$west_from-$west_to
set east_from [expr {$middle - $east_pin_span / 2.0}]
set east_to [expr {$middle + $east_pin_span / 2.0}]
set_io_pin_constraint -pin_names $llr_ports -region right:$east_from-$east_to

# clock pin in the middle of the west edge, between the two halves of the
# symbol buffer
set track 0.048
set clock_y [expr {0.012 + round(($middle - 0.012) / $track) * $track}]
place_pin -pin_name core_clk -layer M4 -location [list 0.2 $clock_y] -pin_size {0.4 0.024}

place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# the core's M5 straps cross the symbol buffer's macros at their pin edge,
# where a V4 via on a rail end stood 37 nm from a signal pin
source $::env(FLOW_DIR)/macro_pin_vias.tcl
remove_vias_near_macro_pins 0.05
