set build [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build"}]
set levels {corr_slice demod flatfish}
set stages {floorplan place cts groute route eco final}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# open items of the project's own checks, which carry no colon
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read_file signoff/pending] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set key [lindex [split $line] 0]
    if {[string first : $key] < 0} {
      dict set pending $key 0
    }
  }
}

set failures 0
proc judge {key passed detail} {
  if {$passed} {
    puts [format "PASS %-34s %s" $key $detail]
  } elseif {[dict exists $::pending $key]} {
    dict set ::pending $key 1
    puts [format "OPEN %-34s %s" $key $detail]
  } else {
    incr ::failures
    puts [format "FAIL %-34s %s" $key $detail]
  }
}

foreach level $levels {
  set reports [file join $build $level reports]
  set reached ""
  foreach stage $stages {
    if {[file exists [file join $build $level $stage.odb]] && [file exists [file join $reports $stage.metrics]]} {
      set reached $stage
    }
  }
  judge flow/$level/stage [expr {$reached in {route eco final}}] "reached [expr {$reached eq "" ? "no stage" : $reached}]"
  if {$reached eq ""} {
    continue
  }

  # timing of the last stage reached
  set metrics {}
  foreach line [split [read_file [file join $reports $reached.metrics]] "\n"] {
    if {[llength $line] == 2} {
      dict set metrics {*}$line
    }
  }
  foreach {name key} {setup_wns setup hold_wns hold} {
    if {![dict exists $metrics $name] || ![string is double -strict [dict get $metrics $name]]} {
      judge flow/$level/$key 0 "$reached.metrics has no $name"
      continue
    }
    set value [dict get $metrics $name]
    judge flow/$level/$key [expr {$value >= 0}] "$name $value ps after $reached"
  }

  # router violations
  if {$reached in {route eco final}} {
    # a level with a routed ECO is judged by the ECO's own routing
    set report [file join $reports route_drc.rpt]
    if {[file exists [file join $build $level eco.odb]]} {
      set report [file join $reports eco_drc.rpt]
    }
    if {![file exists $report]} {
      judge flow/$level/drc 0 "no [file tail $report]"
    } else {
      set count [llength [regexp -all -inline -line {^violation type:} [read_file $report]]]
      judge flow/$level/drc [expr {$count == 0}] "$count router violations"
    }
  }

  # floorplan and scan targets
  set check [file join $reports check_floorplan.txt]
  if {![file exists $check]} {
    judge floorplan/$level 0 "the floorplan check left no report"
    continue
  }
  set text [read_file $check]
  if {![regexp -line {^FLOORPLAN CHECK (PASS|FAIL)} $text]} {
    judge floorplan/$level 0 "the floorplan check did not finish: [lindex [split [string trim $text] "\n"] end]"
    continue
  }
  foreach {line verdict name detail} [regexp -all -inline -line {^(PASS|FAIL) +(\S+) +(.*)$} $text] {
    judge floorplan/$level/$name [expr {$verdict eq "PASS"}] $detail
  }
}

# a row that covers nothing is out of date
dict for {key used} $pending {
  if {!$used && [regexp {^(flow|floorplan)/} $key]} {
    incr failures
    puts [format "FAIL %-34s listed in signoff/pending, but nothing fails under it" $key]
  }
}

puts "FLOW GATE [expr {$failures ? "FAIL" : "PASS"}]: $failures unlisted misses"
exit [expr {$failures ? 1 : 0}]
