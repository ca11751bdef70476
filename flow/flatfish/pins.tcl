proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# pins by side
# symbols come in at the band on the west edge, and LLRs leave the east edge
# beside the demod's own output pins. The estimate link, AXI, clocks and resets
# sit on the north edge above the middle channel, the scan ports below it
set north_span [expr {($middle_channel_ux - $middle_channel_lx) / 2.0 - 0.5}]
set south_span $north_span
set east_span 20.0

set_io_pin_constraint -pin_names [port_names {sym_*}] -region left:$band_ly-$band_uy
set_io_pin_constraint -pin_names [port_names {llr_*}] \
  -region right:[expr {$middle_y - $east_span}]-[expr {$middle_y + $east_span}]
set_io_pin_constraint -pin_names [port_names {est_* axi_* core_rst_n cfg_rst_n}] \
  -region top:[expr {$middle_x - $north_span}]-[expr {$middle_x + $north_span}]
set_io_pin_constraint -pin_names [port_names {scan_*}] \
  -region bottom:[expr {$middle_x - $south_span}]-[expr {$middle_x + $south_span}]

# clocks
# both clocks enter at the middle of the north edge, straight above the root of
# the tree at the middle of the band, on M5 tracks
set clock_x [expr {0.012 + round(($middle_x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.4}
place_pin -pin_name cfg_clk -layer M5 -location [list [expr {$clock_x + 0.96}] $die_height] -pin_size {0.024 0.4}

# the north and south pins stay within the middle channel's width, on M3 and
# M5, since the strip between the die edge and the slices has few horizontal
# tracks to bring them into it
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# the M7 straps leave the channels, once the clock ports stand
source $::env(LEVEL_DIR)/pdn_trim.tcl
