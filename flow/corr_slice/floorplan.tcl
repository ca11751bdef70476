set die_width 187.92
set die_height 112.32
set core_margin 1.08
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set macro_halo 1.0
set history_channel 11.0
set south_pin_span 30.0
set east_pin_span 20.0
set tap_distance 25
set tap_row_min_width 2.0
set eco_reach 15.0
