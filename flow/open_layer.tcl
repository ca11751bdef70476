# the bloated abstract obstructs every layer that the block uses. Where the
# SoC keeps tracks of its own, the layer is obstructed again only on the
# block's tracks, each at the layer's minimum width, so that the SoC's wires
# on the kept tracks see the plain spacing to them. The kept tracks are those
# under a full-height blockage in the database
set lef_file $handoff/$design.lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $::env(OPEN_LAYER)]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set kept {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set kept [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
if {[dict size $kept] == 0} {
  error "no full-height blockage on $::env(OPEN_LAYER) marks the SoC's tracks"
}

set rects {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {![dict exists $kept $x]} {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x - $half_width) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double($x + $half_width) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
}

# the layer's obstruction in the OBS section is replaced by the track strips
file rename -force $lef_file $lef_file.full
set input [open $lef_file.full]
set output [open $lef_file w]
set in_obs 0
set skip 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set skip [expr {$name eq $::env(OPEN_LAYER)}]
    if {$skip} {
      puts $output "    LAYER $name ;"
      puts $output [join $rects \n]
      continue
    }
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  }
  if {!$skip} {
    puts $output $line
  }
}
close $input
close $output
file delete $lef_file.full
puts "$::env(OPEN_LAYER) obstructed on [llength $rects] tracks, [dict size $kept] kept for the SoC"
