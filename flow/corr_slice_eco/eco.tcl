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
