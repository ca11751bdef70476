source $::env(FLOW_DIR)/common.tcl
load_stage route
source $::env(LEVEL_DIR)/route.tcl
load_clocked_constraints
run_hook eco_start

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_before.spef
read_spef $results/eco_before.spef
report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_before.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/eco_before.rpt

# repair
# the last setup misses after routing sit behind hold buffers and on the
# commit fan-out, so setup is repaired with a margin, and hold is checked
# again after it
remove_fillers
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# registers on port paths whose clock arrives late
# sign-off holds their clock arrival at SS within a share of the period of
# their mean. A register later than eco_port_skew_share of that bound takes
# its clock from the net that drives its leaf buffer, one level up the tree.
# The register's clock pin moves, so the two nets are routed again
set rewired [dict create]
if {[info exists eco_port_skew_share]} {
  set skip {scan_en}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skip || [string match scan_* $name] || [string match *rst_n $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[get_property -quiet $pin is_port]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0 || ![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    dict set registers [get_full_name $cell] [get_pins [get_full_name $cell]/CLK]
  }
  # the mean and the bound are each clock's
  set totals [dict create]
  set counts [dict create]
  dict for {name clock_pin} $registers {
    set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
    if {![dict exists $totals $clock]} {
      dict set totals $clock 0.0
    }
    dict incr counts $clock
    dict set totals $clock [expr {[dict get $totals $clock] + [get_property $clock_pin arrival_max_rise]}]
  }
  set means [dict create]
  set bounds [dict create]
  dict for {clock count} $counts {
    dict set means $clock [expr {[dict get $totals $clock] / $count}]
    dict set bounds $clock [expr {$eco_port_skew_bound * [get_property [get_clocks $clock] period]}]
    puts [format "eco: %s: %d port registers, mean clock arrival %.1f ps, bound %.1f ps" $clock $count [dict get $means $clock] [dict get $bounds $clock]]
  }
  dict for {name clock_pin} $registers {
    set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
    set mean [dict get $means $clock]
    set bound [dict get $bounds $clock]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival - $mean <= $eco_port_skew_share * $bound} {
      continue
    }
    set register [[ord::get_db_block] findInst $name]
    set iterm [$register findITerm CLK]
    set leaf_net [$iterm getNet]
    set leaf [lindex [lmap driver [$leaf_net getITerms] {expr {[$driver isOutputSignal] ? [$driver getInst] : [continue]}}] 0]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      puts [format "eco: %s clock at %+.1f ps from the mean, no buffer above it" $name [expr {$arrival - $mean}]]
      continue
    }
    set upper_net [[$leaf findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper_net
    dict set rewired [$leaf_net getName] $leaf_net
    dict set rewired [$upper_net getName] $upper_net
    puts [format "eco: %s clock at %+.1f ps from the mean, moved from %s to %s" $name [expr {$arrival - $mean}] [$leaf_net getName] [$upper_net getName]]
  }
}

# clock gates short of setup at their enable take the SLVT cell of the same
# size, which needs about 18 ps less setup at SS. repair_timing leaves the
# cells of the clock network alone
set swapped 0
foreach pin [get_pins -hierarchical */ENA] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^(ICG\w+_ASAP7_75t_)(L|R)$} $master -> stem]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= $eco_setup_margin} {
    continue
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL"} {
    continue
  }
  [[ord::get_db_block] findInst [get_full_name $cell]] swapMaster $faster
  incr swapped
}
puts "eco: $swapped clock gates on SLVT"

repair_timing -setup -setup_margin $eco_setup_margin

# useful skew
# a clock gate whose enable is still short of the margin gets a buffer on its
# clock pin, when the registers behind it launch with room for that delay.
# The gate sits high in the tree, so its enable has a shorter cycle than the
# registers' paths
proc gated_registers {inst} {
  set found {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
        lappend found $load
      } elseif {[string match {BUF*} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

set skewed 0
set skew_master [[ord::get_db] findMaster $eco_skew_buffer]
foreach pin [get_pins -hierarchical */ENA] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= $eco_setup_margin} {
    continue
  }
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set launch INF
  foreach register [gated_registers $inst] {
    foreach output {Q QN} {
      if {[$register findITerm $output] eq "NULL"} {
        continue
      }
      set value [get_property [get_pins "[get_full_name [get_cells [$register getName]]]/$output"] slack_max]
      if {$value ne "" && $value ne "INF" && ($launch eq "INF" || $value < $launch)} {
        set launch $value
      }
    }
  }
  if {$launch ne "INF" && $launch < $eco_skew_room} {
    puts "eco: [$inst getName] enable at $slack ps, registers launch at $launch ps, no skew"
    continue
  }
  set buffer [odb::dbInst_create [ord::get_db_block] $skew_master [$inst getName]_skew]
  set clock_iterm [$inst findITerm CLK]
  set clock_net [$clock_iterm getNet]
  set skew_net [odb::dbNet_create [ord::get_db_block] [$inst getName]_skew_clk]
  $skew_net setSigType CLOCK
  $clock_iterm disconnect
  $clock_iterm connect $skew_net
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $skew_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr skewed
  puts "eco: [$inst getName] enable at $slack ps, registers launch at $launch ps, clock pin delayed"
}
puts "eco: $skewed clock gates delayed"
if {$skewed > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# the router takes up only nets without wires, so every net on a new, moved
# or resized cell loses its wires
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $rewired {
  dict set touched $name $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect

# routing of the changed nets
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $route_iterations -verbose 1
run_hook eco_end
save_stage eco

# the database is written first, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_stage eco
