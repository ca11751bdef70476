set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
if {$scan_enable eq "NULL" || $gate_master eq "NULL"} {
  error "scan stitch: no scan_en net or no AND2x2_ASAP7_75t_R"
}

proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# flops by clock
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  switch [clock_port_of $inst] {
    core_clk {lappend core_flops [list $inst $x $y]}
    cfg_clk {lappend cfg_flops [list $inst $x $y]}
    default {error "scan stitch: [$inst getName] takes neither core_clk nor cfg_clk"}
  }
}

# a synchronizer's second stage shifts straight after its first, so that the
# first feeds nothing but the second. Second stages are kept out of the
# stripes and put in behind their first
set seconds [dict create]
foreach list_name {core_flops cfg_flops} {
  set kept {}
  foreach entry [set $list_name] {
    set name [[lindex $entry 0] getName]
    if {[string match *u_sync.stage2* $name]} {
      dict set seconds $name $entry
    } else {
      lappend kept $entry
    }
  }
  set $list_name $kept
}

# partition chains
# the RTL runs each top chain from its scan_in port through the partitions'
# chains in series; the walk follows it to the last partition's scan_out
proc chain_length {inst index} {
  set report [file join [file dirname $::env(RESULTS_DIR)] [[$inst getMaster] getName] reports scan_chains.txt]
  if {![file exists $report]} {
    error "scan stitch: no $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp "chain $index flops (\\d+)" $text -> flops]} {
    error "scan stitch: $report has no chain $index"
  }
  return $flops
}

proc partition_load {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
      lappend found [list $inst $index]
    } elseif {[$iterm isInputSignal]} {
      error "scan stitch: [$net getName] feeds [$inst getName] besides the partitions"
    }
  }
  if {[llength $found] > 1} {
    error "scan stitch: [$net getName] feeds [llength $found] partition scan inputs"
  }
  return [lindex $found 0]
}

set partition_chains [dict create]
set partition_length [dict create]
set chain_tail [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set segments {}
  set flops 0
  while {$net ne "NULL"} {
    set segment [partition_load $net]
    if {$segment eq ""} {
      break
    }
    lassign $segment inst index
    lappend segments $segment
    incr flops [chain_length $inst $index]
    set net [output_net $inst "scan_out\[$index\]"]
  }
  if {[llength $segments] == 0} {
    error "scan stitch: scan_in\[$chain\] reaches no partition"
  }
  dict set partition_chains $chain $segments
  dict set partition_length $chain $flops
  dict set chain_tail $chain $net
}

# balance
# the top's core flops fill the chains whose partition chains are shortest
set chains 8
set total [llength $core_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set total [expr {$total + ([dict exists $partition_length $chain] ? [dict get $partition_length $chain] : 0)}]
}
set level [expr {double($total) / $chains}]
set quotas {}
set spare [llength $core_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set own [expr {[dict exists $partition_length $chain] ? [dict get $partition_length $chain] : 0}]
  set quota [expr {max(0, int(round($level - $own)))}]
  lappend quotas $quota
}
set quota_sum [tcl::mathop::+ {*}$quotas]
set quotas [lmap quota $quotas {expr {$quota_sum ? int(round(double($quota) * [llength $core_flops] / $quota_sum)) : 0}}]
lset quotas end [expr {[lindex $quotas end] + [llength $core_flops] - [tcl::mathop::+ {*}$quotas]}]

# each chain takes a stripe of the band by x and snakes through it
proc snake {flops} {
  set half [expr {[llength $flops] / 2}]
  set by_x [lsort -integer -index 1 $flops]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

proc keep_synchronizers {order} {
  set result {}
  foreach entry $order {
    lappend result $entry
    set name [[lindex $entry 0] getName]
    if {[regsub {u_sync\.stage1} $name u_sync.stage2 second] && [dict exists $::seconds $second]} {
      lappend result [dict get $::seconds $second]
      dict unset ::seconds $second
    }
  }
  return $result
}

proc free_output_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old_net [$bterm getNet]
  if {$old_net eq "NULL"} {
    return $bterm
  }
  $bterm disconnect
  if {[llength [$old_net getBTerms]] == 0} {
    set ties {}
    set loaded 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      } else {
        lappend ties [$iterm getInst]
      }
    }
    if {!$loaded} {
      foreach inst $ties {
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  return $bterm
}

# a chain takes its partitions' chains first, as the RTL wires them, then the
# top flops, and leaves through an AND with scan_en, so that scan_out stays
# at 0 in functional mode
proc stitch {chain flops start} {
  set block [ord::get_db_block]
  set previous $start
  foreach entry $flops {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set gate [odb::dbInst_create $block $::gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $::scan_enable
  set bterm [free_output_port "scan_out\[$chain\]"]
  set out_net [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $out_net
  $bterm connect $out_net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set by_x [lsort -integer -index 1 $core_flops]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [lindex $quotas $chain]
  set own [keep_synchronizers [snake [lrange $by_x $first [expr {$first + $count - 1}]]]]
  incr first $count
  set count [llength $own]
  set segments [dict get $partition_chains $chain]
  stitch $chain $own [dict get $chain_tail $chain]
  set length [expr {$count + [dict get $partition_length $chain]}]
  puts $report "chain $chain flops $length top $count partitions [lmap segment $segments {format %s/%s [[lindex $segment 0] getName] [lindex $segment 1]}]"
}
set own [keep_synchronizers [snake $cfg_flops]]
stitch 8 $own [[$block findBTerm "scan_in\[8\]"] getNet]
puts $report "chain 8 flops [llength $own] top [llength $own] partitions {}"
close $report
if {[dict size $seconds] > 0} {
  error "scan stitch: [dict keys $seconds] found no first stage"
}
puts "scan stitch: [llength $core_flops] core and [llength $cfg_flops] cfg flops in 9 chains"
