set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# the macros' pins are 0.024 um squares on M4 along one edge, so a macro
# stands where its pin centres meet the M4 rows and the M5 columns of
# tracks (pitch 0.048, offsets 0.012), and the router reaches them without
# jogs. A y on a multiple of 2.16 um is on both the tracks and the rows.
proc on_pin_tracks {x y width height orient} {
  set pitch 0.048
  set centre [expr {$orient eq "MY" ? $width - 0.012 : 0.012}]
  set x [expr {0.012 - $centre + round(($x + $centre - 0.012) / $pitch) * $pitch}]
  if {$x < $::core_lx} {
    set x [expr {$x + $pitch}]
  }
  if {$x + $width > $::core_ux} {
    set x [expr {$x - $pitch}]
  }
  set y [expr {round($y / 2.16) * 2.16}]
  if {$y + $height > $::core_uy} {
    set y [expr {$y - 2.16}]
  }
  if {$y < $::core_ly} {
    set y [expr {$y + 2.16}]
  }
  return [list [format %.3f $x] [format %.3f $y]]
}

# history macros
# slot s lives in macro s/2, so the RTL names sort into slot order. The eight
# stand along the north edge in pairs whose pin edges face a shared channel.
set history [macros_of fakeram_256x64]
if {[llength $history] != 8} {
  error "corr_slice: expected 8 history macros, found [llength $history]"
}
set ram_width 16.72
set ram_height 42.0
set pair_width [expr {2 * $ram_width + $history_channel}]
set spare [expr {$core_ux - $core_lx - 4 * $pair_width}]
if {$spare < 0} {
  error "corr_slice: the core is [expr {-$spare}] um too narrow for four history pairs"
}
set pair_gap [expr {$spare / 3.0}]
set history_y [expr {$core_uy - $ram_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_lx + $pair * ($pair_width + $pair_gap)}]
  place_macro -macro_name [lindex $history [expr {2 * $pair}]] \
    -location [on_pin_tracks $x $history_y $ram_width $ram_height MY] -orientation MY
  set x [expr {$x + $ram_width + $history_channel}]
  place_macro -macro_name [lindex $history [expr {2 * $pair + 1}]] \
    -location [on_pin_tracks $x $history_y $ram_width $ram_height R0] -orientation R0
}
set history_y [lindex [on_pin_tracks $core_lx $history_y $ram_width $ram_height R0] 1]

# sum macro
# on the east edge just above the output pins, pins facing west toward the
# accumulator array at the pin corner
set sums [macros_of fakeregfile_128x64]
if {[llength $sums] != 1} {
  error "corr_slice: expected 1 sum macro, found [llength $sums]"
}
set regfile_width 8.36
set regfile_height 33.6
# the regfile's pins stand at twice the density of the fakeram's, and with
# their centres on M5 tracks the router ran its pin wires into the macro's M4
# supply rails, so it stands half a pitch off them and is reached on M4 alone
lassign [on_pin_tracks [expr {$core_ux - $regfile_width}] [expr {$core_ly + $east_pin_span + 3.0}] \
  $regfile_width $regfile_height R0] sums_x sums_y
set sums_x [expr {$sums_x - 0.024}]
place_macro -macro_name [lindex $sums 0] -location [list $sums_x $sums_y] -orientation R0

# eco room
# the sticky flag and clamp of the revised sum update go beside the write pins,
# so placement keeps local density at or below 50% within 15 um of them. The
# blockage is soft, because the taps that stand in it are fixed cells, and it
# stops short of the end caps in the macro halo.
set write_low [expr {$sums_y + 9.6}]
set write_high [expr {$sums_y + 31.7}]
set eco_east [expr {$sums_x - $macro_halo - 0.5}]
set eco_west [expr {$sums_x - $eco_reach}]
set eco_south [expr {max($core_ly, $write_low - $eco_reach)}]
set eco_north [expr {min($history_y - $macro_halo - 0.5, $write_high + $eco_reach)}]
create_blockage -region [list $eco_west $eco_south $eco_east $eco_north] -soft
