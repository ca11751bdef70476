# channels between partition columns nearly free of M7 straps
# the clock trunks, the estimate links and AXI run north and south through
# the channels between the partitions, where the cells draw little current,
# so the M7 straps and their vias there are taken out again but for one pair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -integer -index 0 -unique $columns]

# gaps between the partitions' columns. The strips along the core's west
# and east edges keep their straps: the one east of the demod has no other
# way to the feed points
set gaps {}
set edge ""
foreach column $columns {
  lassign $column low high
  if {$edge ne "" && $low > $edge} {
    lappend gaps [list $edge $low]
  }
  set edge [expr {$edge eq "" ? $high : max($edge, $high)}]
}

# the channel under the clock ports keeps its straps: the clock roots and
# the cfg_clk balance chain stand at the ports and draw the most current
set ports_x {}
foreach port_name {core_clk cfg_clk} {
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  lappend ports_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set trimmed {}
foreach gap $gaps {
  lassign $gap low high
  set holds_port 0
  foreach x $ports_x {
    if {$x > $low && $x < $high} {
      set holds_port 1
    }
  }
  if {!$holds_port} {
    lappend trimmed $gap
  }
}
set gaps $trimmed

# one pair of straps stays in each channel, the one nearest its middle, to
# tie the channel's rails and straps to the feed points
proc strap_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set kept_x {}
set strap_reach [expr {round(0.032 * $dbu)}]
foreach gap $gaps {
  lassign $gap low high
  set middle [expr {($low + $high) / 2}]
  foreach net_name {VDD VSS} {
    set best ""
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        set x [strap_x $box]
        if {$x > $low && $x < $high && ($best eq "" || abs($x - $middle) < abs($best - $middle))} {
          set best $x
        }
      }
    }
    if {$best eq ""} {
      error "pdn trim: no $net_name strap in the channel from [expr {$low / double($dbu)}] to [expr {$high / double($dbu)}] um"
    }
    lappend kept_x $best
  }
}

proc in_channel {x} {
  foreach kept $::kept_x {
    if {abs($x - $kept) <= $::strap_reach} {
      return 0
    }
  }
  foreach gap $::gaps {
    lassign $gap low high
    if {$x > $low && $x < $high} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer_name [[$via getTopLayer] getName]
      } else {
        set layer_name [$layer getName]
      }
      if {$layer_name ne "M7"} {
        continue
      }
      if {[in_channel [strap_x $box]]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
# the straps were the supplies' pins as well, so each pin is made again
# from the boxes outside the channels
set pins 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      set dropped 0
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq "M7" && [in_channel [strap_x $box]]} {
          incr dropped
        } else {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {$dropped == 0} {
        continue
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $kept {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
      incr pins $dropped
    }
  }
}

puts "pdn trim: $pins supply pin boxes and $removed M7 strap and via shapes removed from [llength $gaps] channels"
