# pins
# every pin sits at the south-east corner, which faces the die centre in the
# R0 copy. Inputs come up from the band on the south edge, and outputs leave
# on the east edge into the channel.
set inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set outputs [lmap port [all_outputs] {get_full_name $port}]

set south_from [expr {$die_width - $core_margin - $south_pin_span}]
set south_to [expr {$die_width - $core_margin}]
set_io_pin_constraint -pin_names $inputs -region bottom:$south_from-$south_to
set east_from $core_margin
set east_to [expr {$core_margin + $east_pin_span}]
set_io_pin_constraint -pin_names $outputs -region right:$east_from-$east_to

# clock pin in the middle of the band-facing edge, so that the tree can reach
# the far history macros within the planned insertion
set track 0.048
set clock_x [expr {0.012 + round(($die_width / 2.0 - 0.012) / $track) * $track}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0.2] -pin_size {0.024 0.4}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
