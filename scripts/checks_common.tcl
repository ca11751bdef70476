proc fail {message} {
  puts "$::check: FAIL $message"
  exit 1
}

if {![file exists design.json]} {
  fail "run from the repository root, where design.json is"
}
if {[catch {package require json}]} {
  fail "tcllib's json package is not installed"
}

proc note {message} {
  puts "$::check: $message"
}

proc require_file {path what} {
  if {![file isfile $path]} {
    fail "no $what ($path)"
  }
  return $path
}

# tool commands and options that make passes in the environment
proc tool_setting {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set, so run the check through make"
  }
  return $::env($variable)
}

proc tool_command {variable} {
  set command [tool_setting $variable]
  if {[auto_execok [lindex $command 0]] eq ""} {
    fail "[lindex $command 0] ($variable) is not installed"
  }
  return $command
}

# a command with its output in a log, which returns its exit status and fails the check on a time-out
proc run_logged {log seconds command} {
  file mkdir [file dirname $log]
  set status 0
  if {[catch {exec timeout $seconds {*}$command >& $log} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
      fail "cannot run [lindex $command 0]: $message"
    }
    set status [lindex $code 2]
  }
  if {$status == 124} {
    fail "[lindex $command 0] timed out after $seconds s, see $log"
  }
  return $status
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc read_json {path} {
  require_file $path "design description"
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} data]} {
    fail "$path is not JSON: $data"
  }
  return $data
}

# the design's source files in their order, each pattern expanded as the sign-off command does
proc design_files {path} {
  set files {}
  foreach pattern [dict get [read_json $path] files] {
    set matches [lsort [glob -nocomplain -types f $pattern]]
    if {[llength $matches] == 0} {
      fail "$pattern in $path matches no file"
    }
    foreach file $matches {
      if {$file ni $files} {
        lappend files $file
      }
    }
  }
  return $files
}

# the kit's behavioural cell models, read in place
proc kit_models {args} {
  if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
  }
  set folder [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
  set files {}
  foreach name $args {
    lappend files [require_file [file join $folder $name] "kit cell model"]
  }
  return $files
}

# the bench's own verdict line decides, and a missing verdict is a crash
proc simulation_verdict {log status pass_line} {
  set lines [read_lines $log]
  set passed [expr {[lsearch -exact $lines $pass_line] >= 0}]
  if {$status == 0 && $passed} {
    return
  }
  set first_error [lsearch -inline -regexp $lines {^ERROR|: error:}]
  if {$first_error ne ""} {
    regsub {^ERROR:?\s*} [string trim $first_error] {} first_error
    fail "$first_error (see $log)"
  }
  if {!$passed} {
    fail "the simulation ended with exit status $status and no verdict, see $log"
  }
  fail "the simulation ended with exit status $status, see $log"
}
