#!/usr/bin/env tclsh

if {[llength $argv] < 2} {
  puts stderr "usage: make_moved.tcl BASE.def OUT.def \[COUNT\]"
  exit 1
}
lassign $argv source target count
if {$count eq ""} {
  set count 400
}

# the first COUNT logic cells move two sites east, so the count must fail
set input [open $source]
set output [open $target w]
set moved 0
while {[gets $input line] >= 0} {
  if {$moved < $count && [regexp {^(\s*-\s+\S+\s+(\S+).*\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$} $line -> head master x tail]
      && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    set line "$head[expr {$x + 108}]$tail"
    incr moved
  }
  puts $output $line
}
close $input
close $output
puts "make_moved: $moved cells moved in $target"
