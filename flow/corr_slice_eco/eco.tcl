source $::env(FLOW_DIR)/common.tcl

load_libraries
read_db $::env(ECO_BASE_DIR)/$::env(ECO_BASE_STAGE).odb
load_constraints
set_layers
source $::env(LEVEL_DIR)/route.tcl
load_clocked_constraints

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# clock network held
# the cells that drive clock nets are locked, so that the repair neither moves
# nor resizes them and the tree stays as built
set clock_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setPlacementStatus LOCKED
      lappend clock_cells $inst
      break
    }
  }
}
puts "eco: [llength $clock_cells] clock cells held"

# the sums' carry-in, saturation and flag, patched by hand in the base's gates
source $::env(FLOW_DIR)/corr_slice_eco/patch.tcl

# new netlist, placed, repaired and routed globally
set eco_layout_done 0
run_hook eco_layout
if {!$eco_layout_done} {
  error "eco: no hook took the new netlist into the layout"
}
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
set new_registers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend new_registers $inst
  }
}
puts "eco: [llength $new_registers] new registers"

# clock leaves
# every new flop must hang on an existing leaf net of its clock gate, beside
# the nearest base flop of that gate, so that the tree stays as it is
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set flops 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|CKBUF)} $master]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDF* $master]} {
        incr flops
      }
    }
    if {$flops > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

global_route -start_incremental
set rewired {}
foreach inst $new_registers {
  set clock_iterm [$inst findITerm CLK]
  set clock_net [$clock_iterm getNet]
  lassign [$inst getLocation] x y
  set best_net ""
  foreach leaf [clock_leaves [clock_root $clock_net]] {
    foreach iterm [$leaf getITerms] {
      set peer [$iterm getInst]
      if {![dict exists $before [$peer getName]] || ![string match SDF* [[$peer getMaster] getName]]} {
        continue
      }
      lassign [$peer getLocation] peer_x peer_y
      set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
      if {$best_net eq "" || $distance < $best_distance} {
        set best_net $leaf
        set best_distance $distance
      }
    }
  }
  if {$best_net eq ""} {
    error "eco: no clock leaf for [$inst getName] below [$clock_net getName]"
  }
  if {$best_net ne $clock_net} {
    $clock_iterm disconnect
    $clock_iterm connect $best_net
    lappend rewired $clock_net $best_net
  }
  puts "eco: [$inst getName] on clock leaf [$best_net getName]"
}
foreach net [lsort -unique $rewired] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# threshold swaps on the paths that the edit made late
# Each round takes the worst path to every register input that the patch
# feeds (the sums, the flag and the rounding carries) whose slack is under the
# margin, and gives each cell on it that is not yet of the fastest threshold
# its fastest twin. A swap keeps the cell's footprint, so no cell moves and no
# wire changes. The margin covers the difference between the global routes'
# estimate and the extracted wires.
proc fastest_twin {master} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem vt]} {
    return [[ord::get_db] findMaster ${stem}SL]
  }
  return NULL
}

set eco_margin 10
set eco_endpoints [get_pins -quiet [list {u_sum_update.total_i*/D} {u_sum_update.total_q*/D} \
  {spare$_DFF_P_/D} {u_sum_update.round_carry_*/D}]]
puts "eco: [llength $eco_endpoints] register inputs behind the patch"
estimate_parasitics -global_routing
set swapped [dict create]
for {set round 0} {$round < 10} {incr round} {
  set swaps 0
  foreach end [find_timing_paths -to $eco_endpoints -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $eco_margin] {
    foreach pin [[$end path] pins] {
      set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]] || [lsearch -exact $clock_cells $inst] >= 0} {
        continue
      }
      set twin [fastest_twin [$inst getMaster]]
      if {$twin ne "NULL" && ![string match SDF* [$twin getName]]} {
        $inst swapMaster $twin
        dict set swapped [$inst getName] 1
        incr swaps
      }
    }
  }
  puts "eco: round $round, [set swaps] cells swapped to the fastest threshold"
  if {$swaps == 0} {
    break
  }
}
report_checks -to $eco_endpoints -path_delay max -format end -group_path_count 5

# changes against the base
set counts [dict create added 0 removed 0 resized 0 moved 0]
set now [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $before $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $before $name] location master
  if {$location ne [$inst getLocation]} {
    dict incr counts moved
  } elseif {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
}
dict for {name entry} $before {
  if {![dict exists $now $name] && ![string match FILL* [lindex $entry 1]] && ![string match DECAP* [lindex $entry 1]]} {
    dict incr counts removed
  }
}
puts "eco: [dict get $counts added] cells added, [dict get $counts removed] removed, [dict get $counts resized] resized, [dict get $counts moved] moved"

# fill and detailed route
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $route_iterations -verbose 1
save_stage eco

# the database is written first, because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
report_stage eco
