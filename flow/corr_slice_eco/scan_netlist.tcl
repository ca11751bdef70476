source $::env(FLOW_DIR)/common.tcl

load_libraries
read_verilog $::env(ECO_NETLIST)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# base chains
set chains {}
set base_master [dict create]
set base_location [dict create]
set channel [open $::env(ECO_BASE_CHAINS)]
# names keep the escapes of their brackets, so lines are split, not read as lists
foreach line [split [read $channel] \n] {
  set fields [split $line]
  switch -- [lindex $fields 0] {
    chain {
      lappend chains {}
    }
    flop {
      lassign $fields - name master x y
      lset chains end [concat [lindex $chains end] [list $name]]
      dict set base_master $name $master
      dict set base_location $name [list $x $y]
    }
  }
}
close $channel

# scan flops
# base flops take their base cell, so that the netlist update keeps them in
# place, and new flops take the scan twin of their size and threshold
proc scan_flop {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect [$block findNet scan_en]
  return $scan_inst
}

set new_flops {}
set missing [dict keys $base_master]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    if {[regexp {^(DFF|SDF)} $master]} {
      error "scan netlist: $name is a $master without a scan twin"
    }
    continue
  }
  if {[dict exists $base_master $name]} {
    scan_flop $inst [$db findMaster [dict get $base_master $name]]
    set missing [lsearch -all -inline -exact -not $missing $name]
  } else {
    lappend new_flops [scan_flop $inst [$db findMaster SDFH${drive}_ASAP7_75t_$vt]]
  }
}
if {[llength $missing] > 0} {
  error "scan netlist: [llength $missing] base flops are gone, first [lindex $missing 0]"
}

# new flops in the chains
# each new flop follows the base flop nearest to the base flops that share its
# clock net, so that the link stays short once it is placed beside them
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set clock_net [[$inst findITerm CLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$clock_net getITerms] {
    set peer [[$iterm getInst] getName]
    if {[dict exists $base_location $peer]} {
      lassign [dict get $base_location $peer] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "scan netlist: no base flop shares the clock of [$inst getName]"
  }
  set best ""
  dict for {name location} $base_location {
    lassign $location x y
    set distance [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set position [lsearch -exact [lindex $chains $chain] $best]
    if {$position >= 0} {
      lset chains $chain [linsert [lindex $chains $chain] [expr {$position + 1}] [$inst getName]]
      puts "scan netlist: [$inst getName] joins chain $chain after $best"
      break
    }
  }
}

# stitching
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set input [$block findBTerm scan_in\[$chain\]]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    $input connect $previous
  }
  foreach name [lindex $chains $chain] {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan_q]
      [$inst findITerm QN] connect $previous
    }
  }

  # the RTL ties the scan outputs low, and the tie cells go with them
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set ties [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? [continue] : [$iterm getInst]}}]
    if {[llength $ties] == [llength [$old_net getITerms]]} {
      foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $previous
  puts "scan netlist: chain $chain holds [llength [lindex $chains $chain]] flops"
}

write_verilog $::env(ECO_SCAN_NETLIST)
