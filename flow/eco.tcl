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

# registers on port paths whose clock arrives late or early
# sign-off holds their clock arrival at SS within a share of the period of
# their mean. A register later than eco_port_skew_share of that bound takes
# its clock from the net that drives its leaf buffer, one level up the tree.
# One earlier than that share gets clock buffers of its own in front of its
# clock pin, or, behind a clock gate, in front of the gate's clock pin, one
# for each eco_port_delay_step of its distance from the mean. Every net whose
# pins move is routed again
proc port_clock_pins {} {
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
  return $registers
}

# the mean and the bound are each clock's
proc port_clock_means {registers bound_share} {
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
  set result [dict create]
  dict for {clock count} $counts {
    set mean [expr {[dict get $totals $clock] / $count}]
    set bound [expr {$bound_share * [get_property [get_clocks $clock] period]}]
    dict set result $clock [list $mean $bound $count]
  }
  return $result
}

# a list of the registers' distance from their clock's mean, widest first
proc report_port_clocks {registers bound_share share} {
  set stats [port_clock_means $registers $bound_share]
  dict for {clock values} $stats {
    lassign $values mean bound count
    puts [format "eco: %s: %d port registers, mean clock arrival %.1f ps, bound %.1f ps" $clock $count $mean $bound]
  }
  set rows {}
  dict for {name clock_pin} $registers {
    set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
    lassign [dict get $stats $clock] mean bound
    lappend rows [list $name $clock [expr {[get_property $clock_pin arrival_max_rise] - $mean}] $bound]
  }
  set over 0
  foreach row [lsort -real -decreasing -command {apply {{a b} {expr {abs([lindex $a 2]) < abs([lindex $b 2]) ? -1 : abs([lindex $a 2]) > abs([lindex $b 2]) ? 1 : 0}}}} $rows] {
    lassign $row name clock offset bound
    if {abs($offset) > $share * $bound} {
      incr over
      puts [format "eco: %s %s clock at %+.1f ps from the mean" $clock $name $offset]
    }
  }
  puts "eco: $over port registers beyond [expr {round($share * 100)}]% of the bound"
  return $stats
}

# a clock buffer in front of an input pin, placed at its cell
proc clock_buffer_before {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_clk]
  $new_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $net $new_net]
}

set rewired [dict create]
if {[info exists eco_port_skew_share]} {
  set registers [port_clock_pins]
  set stats [report_port_clocks $registers $eco_port_skew_bound $eco_port_skew_share]
  set delay_master [[ord::get_db] findMaster $eco_skew_buffer]
  # each register's clock, arrival and the unit that a delay goes in front
  # of: the register itself, or the clock gate that drives its clock net
  set arrivals [dict create]
  set units [dict create]
  dict for {name clock_pin} $registers {
    set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
    dict set arrivals $name [list $clock [get_property $clock_pin arrival_max_rise]]
    set leaf_net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    set leaf [lindex [lmap driver [$leaf_net getITerms] {expr {[$driver isOutputSignal] ? [$driver getInst] : [continue]}}] 0]
    if {$leaf ne "" && [string match ICG* [[$leaf getMaster] getName]]} {
      dict lappend units gate:[$leaf getName] $name
    } else {
      dict lappend units register:$name $name
    }
  }
  # delays for the early units, and the mean that they give, to a fixed
  # point: a delayed group moves its clock's mean, and the others' distance
  # from it
  set steps [dict create]
  dict for {unit names} $units {
    dict set steps $unit 0
  }
  for {set round 0} {$round < 6} {incr round} {
    set totals [dict create]
    set counts [dict create]
    dict for {unit names} $units {
      foreach name $names {
        lassign [dict get $arrivals $name] clock arrival
        dict incr counts $clock
        if {![dict exists $totals $clock]} {
          dict set totals $clock 0.0
        }
        dict set totals $clock [expr {[dict get $totals $clock] + $arrival + [dict get $steps $unit] * $eco_port_delay_step}]
      }
    }
    set changed 0
    dict for {unit names} $units {
      set sum 0.0
      foreach name $names {
        lassign [dict get $arrivals $name] clock arrival
        set sum [expr {$sum + $arrival}]
      }
      set mean [expr {[dict get $totals $clock] / [dict get $counts $clock]}]
      set bound [lindex [dict get $stats $clock] 1]
      set need [expr {$mean - $sum / [llength $names]}]
      set count [expr {$need > $eco_port_skew_share * $bound ? max(1, round($need / $eco_port_delay_step)) : 0}]
      if {$count != [dict get $steps $unit]} {
        dict set steps $unit $count
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }
  set means [dict create]
  dict for {clock total} $totals {
    dict set means $clock [expr {$total / [dict get $counts $clock]}]
    puts [format "eco: %s: mean clock arrival of the port registers %.1f ps once the early ones are delayed" $clock [dict get $means $clock]]
  }
  dict for {unit count} $steps {
    if {$count == 0} {
      continue
    }
    lassign [split $unit :] kind name
    set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
    # the new cells' and nets' names keep to letters, digits and underscores,
    # which every parasitics reader takes without escapes
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    for {set step 0} {$step < $count} {incr step} {
      foreach net [clock_buffer_before $iterm $delay_master ${stem}_port_delay$step] {
        dict set rewired [$net getName] $net
      }
    }
    puts [format "eco: %s %s, %d port registers from %+.1f ps of the mean: %d buffers in front of its clock pin" $kind $name \
      [llength [dict get $units $unit]] [expr {[lindex [dict get $arrivals [lindex [dict get $units $unit] 0]] 1] - [dict get $means [lindex [dict get $arrivals [lindex [dict get $units $unit] 0]] 0]]}] $count]
  }
  # late registers, against the mean that the delays give
  dict for {name values} $arrivals {
    lassign $values clock arrival
    set offset [expr {$arrival - [dict get $means $clock]}]
    if {$offset <= $eco_port_skew_share * [lindex [dict get $stats $clock] 1]} {
      continue
    }
    set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
    set leaf_net [$iterm getNet]
    set leaf [lindex [lmap driver [$leaf_net getITerms] {expr {[$driver isOutputSignal] ? [$driver getInst] : [continue]}}] 0]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      puts [format "eco: %s clock at %+.1f ps from the mean, no buffer above it" $name $offset]
      continue
    }
    set upper_net [[$leaf findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper_net
    dict set rewired [$leaf_net getName] $leaf_net
    dict set rewired [$upper_net getName] $upper_net
    puts [format "eco: %s clock at %+.1f ps from the mean, moved from %s to %s" $name $offset [$leaf_net getName] [$upper_net getName]]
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

# clock gates short of setup at their enable on an ASAP7 DC cell take a plain
# ICG of the same threshold. The DC cells need about 25 ps more setup at SS
# than the plain ones of any drive, which repair_timing does not weigh, as it
# leaves the cells of the clock network alone. Of the plain cells that take
# the enable at least half way to the margin, the gate takes the one whose
# registers' mean clock arrival moves least; the setup repair after it does
# the rest
proc gated_mean_arrival {inst} {
  set total 0.0
  set count 0
  foreach register [gated_registers $inst] {
    set arrival [get_property [get_pins "[get_full_name [get_cells [$register getName]]]/CLK"] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

set plain 0
foreach pin [get_pins -hierarchical */ENA] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^ICGx[0-9p]+DC_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= $eco_setup_margin} {
    continue
  }
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set arrival [gated_mean_arrival $inst]
  set best ""
  foreach drive {1 2 3 4 5} {
    set candidate [[ord::get_db] findMaster ICGx${drive}_ASAP7_75t_$flavor]
    if {$candidate eq "NULL"} {
      continue
    }
    $inst swapMaster $candidate
    set enable [get_property $pin slack_max]
    set shift [expr {abs([gated_mean_arrival $inst] - $arrival)}]
    puts [format "eco: %s as %s: enable at %.1f ps, registers' clock moves %.1f ps" [$inst getName] [$candidate getName] $enable $shift]
    if {$enable > $slack + 0.5 * ($eco_setup_margin - $slack) && ($best eq "" || $shift < [lindex $best 1])} {
      set best [list $candidate $shift]
    }
  }
  if {$best eq ""} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "eco: [$inst getName] keeps $master"
    continue
  }
  $inst swapMaster [lindex $best 0]
  incr plain
  puts "eco: [$inst getName] from $master to [[lindex $best 0] getName]"
}
puts "eco: $plain clock gates from a DC cell to a plain one"
if {$plain > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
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
  # port registers behind the gate must stay within the share of their bound
  set latest ""
  if {[info exists eco_port_skew_share]} {
    set ports [port_clock_pins]
    set stats [port_clock_means $ports $eco_port_skew_bound]
    foreach register [gated_registers $inst] {
      set name [get_full_name [get_cells [$register getName]]]
      if {![dict exists $ports $name]} {
        continue
      }
      set clock_pin [dict get $ports $name]
      lassign [dict get $stats [get_full_name [lindex [get_property $clock_pin clocks] 0]]] mean bound
      set offset [expr {[get_property $clock_pin arrival_max_rise] + $eco_port_delay_step - $mean}]
      if {$offset > $eco_port_skew_share * $bound && ($latest eq "" || $offset > $latest)} {
        set latest $offset
      }
    }
  }
  if {$latest ne ""} {
    puts [format "eco: %s enable at %.1f ps, its port registers would reach %+.1f ps from the mean, no skew" [$inst getName] $slack $latest]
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

# the first cell up a clock net that is not a buffer: a clock gate, or none
# for the root's port
proc clock_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# the leaf net of the same clock and the same clock gate, with a register
# within eco_leaf_radius of a given one, whose registers' clock arrives after
# that one's and no later than a limit: the earliest at or after the wanted
# arrival, else the latest
proc later_leaf {inst arrival want limit} {
  global eco_leaf_radius
  set block [ord::get_db_block]
  set own [[$inst findITerm CLK] getNet]
  set source [clock_source $own]
  lassign [$inst getLocation] x y
  set reach [expr {$eco_leaf_radius * [$block getDbUnitsPerMicron]}]
  set best ""
  set best_arrival 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $own} {
      continue
    }
    set driver ""
    set sink ""
    set near 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set sink [$iterm getInst]
        lassign [$sink getLocation] sx sy
        if {abs($sx - $x) + abs($sy - $y) <= $reach} {
          set near 1
        }
      }
    }
    if {$driver eq "" || !$near || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set clock_pin [get_pins "[get_full_name [get_cells [$sink getName]]]/CLK"]
    if {[get_property $clock_pin clocks] ne [get_property [get_pins "[get_full_name [get_cells [$inst getName]]]/CLK"] clocks]} {
      continue
    }
    set at [get_property $clock_pin arrival_max_rise]
    if {$at <= $arrival || $at > $limit || [clock_source $net] ne $source} {
      continue
    }
    # the earliest leaf that gives the wanted arrival, else the latest
    if {$best eq "" || ($best_arrival < $want && $at > $best_arrival) || ($at >= $want && $at < $best_arrival)} {
      set best $net
      set best_arrival $at
    }
  }
  return $best
}

# registers that capture an input port short of the margin move to a later
# leaf of their clock and clock gate nearby, where their clock then stays
# within the share of the port registers' bound from the mean and their own
# launches have the room. Sign-off counts an input's budget from the register
# nearest the mean, late, and the capture early, so an input path whose
# capture register sits early in the tree loses that distance too
set captured 0
if {[info exists eco_port_skew_share]} {
  set stats [port_clock_means [port_clock_pins] $eco_port_skew_bound]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    set pin [get_property $path endpoint]
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $cell]
    set clock_pin [get_pins $name/CLK]
    set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
    if {![dict exists $stats $clock]} {
      continue
    }
    lassign [dict get $stats $clock] mean bound
    set launch INF
    foreach output {Q QN} {
      set out [get_pins -quiet $name/$output]
      if {[llength $out] == 0} {
        continue
      }
      set value [get_property $out slack_max]
      if {$value ne "" && $value ne "INF" && ($launch eq "INF" || $value < $launch)} {
        set launch $value
      }
    }
    set slack [get_property $path slack]
    if {$launch ne "INF" && $launch < $eco_skew_room} {
      puts [format "eco: %s captures an input at %.1f ps, launches at %.1f ps, no move" $name $slack $launch]
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    set inst [[ord::get_db_block] findInst $name]
    set iterm [$inst findITerm CLK]
    set leaf [later_leaf $inst $arrival [expr {$arrival + $eco_setup_margin - $slack}] \
      [expr {$mean + $eco_port_skew_share * $bound}]]
    if {$leaf eq ""} {
      puts [format "eco: %s captures an input at %.1f ps, clock at %.1f ps against a mean of %.1f ps, no later leaf" \
        $name $slack $arrival $mean]
      continue
    }
    set leaf_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf
    dict set rewired [$leaf_net getName] $leaf_net
    dict set rewired [$leaf getName] $leaf
    incr captured
    puts [format "eco: %s captures an input at %.1f ps, moved from %s to %s, clock from %.1f to %.1f ps against a mean of %.1f ps, now %.1f ps" \
      $name $slack [$leaf_net getName] [$leaf getName] $arrival [get_property $clock_pin arrival_max_rise] $mean \
      [get_property $pin slack_max]]
  }
}
puts "eco: $captured input capture registers moved"
if {$captured > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
# the routed stage may hold hold to a margin of its own
repair_timing -hold -hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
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
if {[info exists eco_port_skew_share]} {
  report_port_clocks [port_clock_pins] $eco_port_skew_bound $eco_port_skew_share
}
