# feed points for sign-off's drop analysis
# the SoC feeds each supply from M8 straps every 20 um, VDD at y = 10 + 20 j
# and VSS at y = 20 + 20 j, and each of them lands on every M7 strap of its
# supply that it crosses. Run it after the floorplan whenever the grid moves
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/floorplan.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set feed_pitch 20.0
set first_row [dict create VDD 10.0 VSS 20.0]

set output [open $::env(SOURCES_FILE) w]
puts $output "# written by flow/flatfish/power_sources.tcl from the floorplan's M7 straps"
puts $output "\[power\]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $straps] == 0} {
    error "power sources: $net_name has no M7 strap"
  }
  puts $output "sources.$net_name = \["
  for {set y [dict get $first_row $net_name]} {$y * $dbu < [[$block getDieArea] yMax]} {set y [expr {$y + $feed_pitch}]} {
    set columns {}
    foreach strap $straps {
      lassign $strap x low high
      if {$y * $dbu > $low && $y * $dbu < $high} {
        lappend columns $x
      }
    }
    set row [lmap x [lsort -integer -unique $columns] {format {["M7", %.3f, %.1f]} [expr {$x / double($dbu)}] $y}]
    if {[llength $row] > 0} {
      puts $output "  [join $row {, }],"
    }
  }
  puts $output "\]"
}
close $output
