set scan_flop_pattern {^SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)$}
set buffer_pattern {^(BUFx[0-9a-z]+|HB[0-9]xp67|CKBUFx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$}
set inverter_pattern {^(INVx[0-9a-z]+|INVxp[0-9]+|CKINVDCx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$}
set and_pattern {^AND2x[0-9a-z]+_ASAP7_75t_(R|L|SL)$}

# chains run from scan_in to scan_out at every level, and other ports that a chain net drives are
# functional fanout
set scan_input scan_in
set scan_output scan_out

proc range_bits {name msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set index $msb} {$index != $lsb + $step} {incr index $step} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

# the bits of a connection, most significant first
proc expression_bits {module text} {
  set text [string trim $text]
  if {$text eq ""} {
    return {}
  }
  if {[string index $text 0] eq "\{"} {
    if {[string index $text end] ne "\}"} {
      error "unparsed concatenation $text"
    }
    set bits {}
    foreach part [split [string range $text 1 end-1] ,] {
      lappend bits {*}[expression_bits $module $part]
    }
    return $bits
  }
  if {[regexp {^([0-9]+)'[bB]([01xXzZ_]+)$} $text -> width digits]} {
    set digits [string map {_ {}} $digits]
    return [lmap digit [split [format %${width}s $digits] {}] {expr {$digit eq " " ? "constant 0" : "constant $digit"}}]
  }
  if {[regexp {^([0-9]+)'[hHdD]} $text -> width]} {
    return [lrepeat $width "constant"]
  }
  if {[string index $text 0] eq "\\"} {
    return [list $text]
  }
  if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\[([0-9]+):([0-9]+)\]$} $text -> name msb lsb]} {
    return [range_bits $name $msb $lsb]
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*\[[0-9]+\]$} $text]} {
    return [list $text]
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $text]} {
    if {[dict exists $::vectors $module $text]} {
      lassign [dict get $::vectors $module $text] msb lsb
      return [range_bits $text $msb $lsb]
    }
    return [list $text]
  }
  error "unparsed net $text"
}

# ports, instances and assignments of every module
# an escaped name keeps its backslash in the net's key, and a bus bit is NAME[INDEX]
proc read_netlists {files} {
  array unset ::module_ports
  array unset ::module_instances
  array unset ::module_assigns
  set ::vectors [dict create]
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all -line {//.*$} $text {} text
    set module ""
    foreach statement [split [string map [list ";\n" "\x01"] $text] "\x01"] {
      set statement [string trim $statement]
      if {$statement eq ""} {
        continue
      }
      set word [lindex [split $statement " \t\n("] 0]
      switch -- $word {
        module {
          if {![regexp {^module\s+(\S+?)\s*(\(|$)} $statement -> module]} {
            error "$file: unparsed module header [string range $statement 0 60]"
          }
          set ::module_ports($module) [dict create]
          set ::module_instances($module) {}
          set ::module_assigns($module) {}
        }
        endmodule {
          set module ""
          set rest [string trim [string range $statement 9 end]]
          if {$rest ne ""} {
            error "$file: unparsed text after endmodule: [string range $rest 0 60]"
          }
        }
        input - output - inout - wire {
          if {![regexp {^(input|output|inout|wire)\s*(\[(-?[0-9]+):(-?[0-9]+)\])?\s*(.+)$} $statement -> kind - msb lsb names]} {
            error "$file: unparsed declaration [string range $statement 0 60]"
          }
          foreach name [split $names ,] {
            set name [string trim $name]
            if {$msb ne ""} {
              dict set ::vectors $module $name [list $msb $lsb]
            }
            if {$kind ne "wire"} {
              dict set ::module_ports($module) $name [list $kind $msb $lsb]
            }
          }
        }
        assign {
          if {![regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            error "$file: unparsed assignment [string range $statement 0 60]"
          }
          lappend ::module_assigns($module) [list [expression_bits $module $left] [expression_bits $module $right]]
        }
        default {
          if {$module eq "" || ![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name pins]} {
            error "$file: unparsed statement [string range $statement 0 60]"
          }
          set connections [dict create]
          foreach {- pin net} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)} $pins] {
            dict set connections $pin $net
          }
          lappend ::module_instances($module) [list $cell $name $connections]
        }
      }
    }
    if {$module ne ""} {
      error "$file: module $module has no endmodule"
    }
  }
}

proc port_bits {module port} {
  lassign [dict get $::module_ports($module) $port] kind msb lsb
  if {$msb eq ""} {
    return [list $port]
  }
  return [range_bits $port $msb $lsb]
}

# loads that a chain can continue through, by net: scan inputs of scan flops, buffers and inverters,
# inputs of modules that the netlists define, assignments and output ports
proc index_module {module} {
  if {[dict exists $::indexed $module]} {
    return [dict get $::indexed $module flops]
  }
  set loads [dict create]
  set outputs [dict create]
  set flops 0
  dict for {port entry} $::module_ports($module) {
    if {[lindex $entry 0] eq "output"} {
      foreach bit [port_bits $module $port] {
        dict set outputs $bit 1
      }
    }
  }
  foreach instance $::module_instances($module) {
    lassign $instance cell name connections
    if {[regexp $::scan_flop_pattern $cell]} {
      incr flops
      if {![dict exists $connections SI] || ![dict exists $connections QN]} {
        error "scan flop $name of $module lacks SI or QN"
      }
      set input [lindex [expression_bits $module [dict get $connections SI]] 0]
      set output [lindex [expression_bits $module [dict get $connections QN]] 0]
      dict lappend loads $input [list flop $name $output]
    } elseif {[regexp $::buffer_pattern $cell] || [regexp $::inverter_pattern $cell]} {
      if {![dict exists $connections A] || ![dict exists $connections Y]} {
        continue
      }
      set inverting [regexp $::inverter_pattern $cell]
      set input [lindex [expression_bits $module [dict get $connections A]] 0]
      set output [lindex [expression_bits $module [dict get $connections Y]] 0]
      dict lappend loads $input [list gate $name $output $inverting]
    } elseif {[regexp $::and_pattern $cell] && [string match scan_out_gate_* $name]} {
      # the top holds each scan output low outside shift mode with an AND of scan_en,
      # which the shift simulation then opens
      set output [lindex [expression_bits $module [dict get $connections Y]] 0]
      foreach pin {A B} {
        set input [lindex [expression_bits $module [dict get $connections $pin]] 0]
        dict lappend loads $input [list gate $name $output 0]
      }
    } elseif {[info exists ::module_ports($cell)]} {
      set inner_flops [index_module $cell]
      incr flops $inner_flops
      set pin_nets [dict create]
      dict for {port entry} $::module_ports($cell) {
        set inner [port_bits $cell $port]
        set outer [expression_bits $module [expr {[dict exists $connections $port] ? [dict get $connections $port] : ""}]]
        if {[llength $outer] == 0} {
          continue
        }
        if {[llength $outer] != [llength $inner]} {
          error "$name.$port in $module has [llength $outer] bits, $cell declares [llength $inner]"
        }
        foreach inner_bit $inner outer_bit $outer {
          if {[lindex $entry 0] eq "input"} {
            dict lappend loads $outer_bit [list block $name $cell $inner_bit]
          } else {
            dict set pin_nets $inner_bit $outer_bit
          }
        }
      }
      dict set ::block_outputs $module $name $pin_nets
    }
  }
  foreach assignment $::module_assigns($module) {
    lassign $assignment left right
    foreach target $left source $right {
      dict lappend loads $source [list gate assign $target 0]
    }
  }
  dict set ::indexed $module [dict create loads $loads outputs $outputs flops $flops]
  return $flops
}

# the chain elements that a net reaches through buffers and inverters
proc chain_loads {module net} {
  set index [dict get $::indexed $module]
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry current parity
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    if {[dict exists $index outputs $current] && [string match "$::scan_output\\\[*" $current]} {
      lappend found [list port $current $parity]
    }
    if {![dict exists $index loads $current]} {
      continue
    }
    foreach load [dict get $index loads $current] {
      switch -- [lindex $load 0] {
        flop {
          lappend found [list flop [lindex $load 1] [lindex $load 2] $parity]
        }
        gate {
          lappend pending [list [lindex $load 2] [expr {$parity ^ [lindex $load 3]}]]
        }
        block {
          if {[string match "$::scan_input\\\[*" [lindex $load 3]]} {
            lappend found [list block [lindex $load 1] [lindex $load 2] [lindex $load 3] $parity]
          }
        }
      }
    }
  }
  return $found
}

# one chain from a net to its output port, as {port flops parity}
proc trace_chain {module net} {
  set key [list $module $net]
  if {[dict exists $::traced $key]} {
    return [dict get $::traced $key]
  }
  set flops 0
  set parity 0
  set visited [dict create]
  while 1 {
    set found [chain_loads $module $net]
    if {[llength $found] == 0} {
      error "in $module the chain stops at net $net after $flops flops"
    }
    if {[llength $found] > 1} {
      error "in $module net $net after $flops flops feeds [llength $found] chain elements: [join [lmap item $found {lrange $item 0 1}] {, }]"
    }
    set item [lindex $found 0]
    switch -- [lindex $item 0] {
      port {
        set parity [expr {$parity ^ [lindex $item 2]}]
        set result [list [lindex $item 1] $flops $parity]
        dict set ::traced $key $result
        return $result
      }
      flop {
        lassign $item - name output item_parity
        if {[dict exists $visited $name]} {
          error "in $module the chain loops at $name"
        }
        dict set visited $name 1
        incr flops
        set parity [expr {$parity ^ $item_parity ^ 1}]
        set net $output
      }
      block {
        lassign $item - name cell inner_bit item_parity
        lassign [trace_chain $cell $inner_bit] inner_port inner_flops inner_parity
        incr flops $inner_flops
        set parity [expr {$parity ^ $item_parity ^ $inner_parity}]
        set pin_nets [dict get $::block_outputs $module $name]
        if {![dict exists $pin_nets $inner_port]} {
          error "in $module the chain leaves $name at $inner_port, which is not connected"
        }
        set net [dict get $pin_nets $inner_port]
      }
    }
  }
}

proc trace_setup {} {
  set ::indexed [dict create]
  set ::traced [dict create]
  set ::block_outputs [dict create]
}
