set level $::env(CLOCK_LEVEL)
set report_file $::env(CLOCK_REPORT)

# database
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# clocks and parasitics
# latencies are nominal, because the SDC's derates only widen min against max and the tree's own
# insertion and skew are wanted here
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# clock pins of registers and macros
# macro clock pins are taken from the macros' Liberty, because the timer counts a pin without
# clock-to-output arcs (the two-port macro's write clock) as no register clock pin
set block [ord::get_db_block]
set groups [dict create]
set unclocked {}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    lappend sinks [list register $pin]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inst_name [string map {[ \\[ ] \\]} [$inst getName]]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins -quiet $inst_name/[$mterm getName]]
    set port [expr {[llength $pin] ? [get_property $pin liberty_port] : ""}]
    if {$port eq ""} {
      error "[$inst getName]/[$mterm getName] has no Liberty view"
    }
    if {[get_property $port is_clock]} {
      lappend sinks [list macro $pin]
    }
  }
}

foreach sink $sinks {
  lassign $sink kind pin
  set name [get_full_name $pin]
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  dict lappend groups [list [join $clocks +] $kind] [list $arrival $name]
}

# summary, one line a clock and kind
set extremes [dict create]
set out [open $report_file w]
puts $out "clock latency of $level at the slow corner, nominal (no derate)"
puts $out "database $::env(CLOCK_DEF)"
puts $out "parasitics $parasitics"
puts $out ""
puts $out [format "%-10s %-9s %7s %9s %9s %9s %9s" clock kind pins min_ps mean_ps max_ps skew_ps]
dict for {key sinks} $groups {
  lassign $key clock kind
  set sorted [lsort -real -index 0 $sinks]
  set sum 0.0
  foreach sink $sorted {
    set sum [expr {$sum + [lindex $sink 0]}]
  }
  set low [lindex $sorted 0 0]
  set high [lindex $sorted end 0]
  set mean [expr {$sum / [llength $sorted]}]
  set line [format "%-10s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $sorted] $low $mean $high [expr {$high - $low}]]
  puts $out $line
  puts "clock_report: $line"
  dict set extremes $key [list [lindex $sorted 0] [lindex $sorted end]]
}
puts $out ""
dict for {key pair} $extremes {
  lassign $key clock kind
  puts $out "$clock $kind earliest [format %.1f [lindex $pair 0 0]] at [lindex $pair 0 1]"
  puts $out "$clock $kind latest   [format %.1f [lindex $pair 1 0]] at [lindex $pair 1 1]"
}
if {[llength $unclocked] > 0} {
  puts $out ""
  puts $out "[llength $unclocked] clock pins reached by no clock:"
  foreach name $unclocked {
    puts $out "  $name"
  }
}
close $out
puts "clock_report: unclocked [llength $unclocked]"
