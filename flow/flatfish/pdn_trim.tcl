# channels free of M7 straps
# the clock trunks, the estimate links and AXI run north and south through
# the channels between the partitions, where the cells draw little current,
# so the M7 straps and their vias there are taken out again
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -integer -index 0 -unique $columns]

# gaps between the partitions' columns, the core edges included
set gaps {}
set edge [$core xMin]
foreach column $columns {
  lassign $column low high
  if {$low > $edge} {
    lappend gaps [list $edge $low]
  }
  set edge [expr {max($edge, $high)}]
}
if {$edge < [$core xMax]} {
  lappend gaps [list $edge [$core xMax]]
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
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach gap $gaps {
        lassign $gap low high
        if {$x > $low && $x < $high} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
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
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set inside 0
        foreach gap $gaps {
          lassign $gap low high
          if {[$layer getName] eq "M7" && $x > $low && $x < $high} {
            set inside 1
          }
        }
        if {$inside} {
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
