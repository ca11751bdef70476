# chains by location
# the core is cut into vertical stripes of equal flop count, one for each
# chain. A chain climbs the west half of its stripe and comes back down the
# east half, so both of its ends lie at the south edge near the scan pins.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chains} {
  error "scan stitch: $flop_count scan flops for $chains chains"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

# the scan outputs were tied low in the RTL, and a tie net left without loads
# goes with its tie cells
proc free_output_port {block name} {
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  if {$old_net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$old_net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend ties [$iterm getInst]
  }
  foreach inst $ties {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $old_net
}

set by_x [lsort -integer -index 1 $flops]
set per_chain [expr {double($flop_count) / $chains}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {int(round($chain * $per_chain))}]
  set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
  set stripe [lrange $by_x $first $last]
  set half [expr {[llength $stripe] / 2}]
  set west [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  set order [concat $west $east]

  set previous [port_net $block scan_in\[$chain\]]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  free_output_port $block scan_out\[$chain\]
  [$block findBTerm scan_out\[$chain\]] connect $previous

  puts $report "chain $chain flops [llength $order] first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
}
close $report
puts "scan stitch: $flop_count flops in $chains chains"
