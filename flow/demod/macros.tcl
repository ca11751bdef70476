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

# symbol buffer
# a column on the west edge with the pins facing east into the logic. The gap
# in the middle of the column carries the west pins and the clock.
set buffer [macros_of fakeram_256x64]
if {[llength $buffer] != 4} {
  error "demod: expected 4 symbol buffer macros, found [llength $buffer]"
}
set ram_height 42.0
set middle [expr {($core_ly + $core_uy) / 2.0}]
set lower_top [expr {$middle - $middle_gap / 2.0}]
set upper_bottom [expr {$middle + $middle_gap / 2.0}]
set ram_width 16.72
set places [list \
  [expr {$lower_top - 2 * $ram_height - 2.16}] \
  [expr {$lower_top - $ram_height}] \
  $upper_bottom \
  [expr {$upper_bottom + $ram_height + 2.16}]]
if {[lindex $places 0] < $core_ly || [lindex $places 3] + $ram_height > $core_uy} {
  error "demod: the core is too short for the symbol buffer column"
}
foreach macro $buffer y $places {
  place_macro -macro_name $macro -location [on_pin_tracks $core_lx $y $ram_width $ram_height MY] \
    -orientation MY
}
