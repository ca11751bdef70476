source $::env(FLOW_DIR)/common.tcl

load_libraries
read_db $::env(ECO_BASE_DIR)/$::env(ECO_BASE_STAGE).odb
set block [ord::get_db_block]

# chain elements behind a net, through buffers and inverters
proc chain_loads {net parity} {
  set found {}
  set pending [list [list $net $parity]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry current parity
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
      }
    }
  }
  return $found
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set out [open $::env(RESULTS_DIR)/base_chains.txt w]
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $out "chain $chain"
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set parity 0
  while 1 {
    set found [chain_loads $net 0]
    if {[llength $found] != 1} {
      error "base chains: chain $chain reaches [llength $found] elements after $total flops"
    }
    lassign [lindex $found 0] kind element parity
    if {$kind eq "port"} {
      puts $out "end $element $parity"
      break
    }
    lassign [$element getLocation] x y
    puts $out "flop [$element getName] [[$element getMaster] getName] $x $y $parity"
    incr total
    set net [[$element findITerm QN] getNet]
  }
}
close $out
puts "base chains: $total flops in $chains chains"
