set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries
# the standard cells come first because the first library fixes the time unit (ps)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers
# every register of the RTL is kept under its name, so that sign-off's RTL
# checks and the est_spare register survive, and keeps its polarity for eqcheck
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
set rtl_options [list -top $top -include $::env(SYNTH_INCLUDE)]
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# synthesis
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# results
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/synth_paths.txt
report_wns > $out/synth_wns.txt
report_estimate > $out/synth_estimate.txt

# summary per level
set cells 0
set area 0.0
set macros 0
set macro_area 0.0
set registers 0
array set by_vt {L 0 R 0 SL 0}
set usage [open $out/synth_cells.txt]
foreach line [split [read $usage] \n] {
  if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} {
    continue
  }
  lassign $line count cell_area cell
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
    incr cells $count
    set area [expr {$area + $cell_area}]
    incr by_vt($vt) $count
    if {[regexp {^(DFF|SDF)} $cell]} {
      incr registers $count
    }
  } elseif {[string match fake* $cell]} {
    incr macros $count
    set macro_area [expr {$macro_area + $cell_area}]
  }
}
close $usage
set summary [open $out/synth_summary.txt w]
puts $summary "level $top"
puts $summary "cells $cells"
puts $summary "registers $registers"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "macros $macros"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
foreach vt {L R SL} {
  puts $summary "share_$vt [format %.3f [expr {$cells ? double($by_vt($vt)) / $cells : 0}]]"
}
close $summary
