# supply vias at a macro's pin edge
# The macro grid joins every M5 strap that crosses a macro to the macro's M4
# rails. The kit's SRAM abstracts end each rail 24 nm from a signal pin, so a
# V4 via on a rail end can stand closer to the pin than M4's 40 nm spacing.
# Each such via is removed; the rail keeps the vias of the other straps
proc remove_vias_near_macro_pins {clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($clearance * $dbu)}]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set removed 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      set doomed {}
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          set dx [expr {max($x0 - [$box xMax], [$box xMin] - $x1, 0)}]
          set dy [expr {max($y0 - [$box yMax], [$box yMin] - $y1, 0)}]
          if {$dx < $limit && $dy < $limit} {
            lappend doomed $box
            break
          }
        }
      }
      foreach box $doomed {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "macro_pin_vias: $removed supply vias on M4 within $clearance um of a macro's signal pin removed"
}
