set die_width 84.672
set die_height 248.4
set core_margin 0.81
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set macro_halo 1.0
set middle_gap 40.0
set west_pin_span 18.0
set east_pin_span 30.0
set tap_distance 25
set tap_row_min_width 2.0
