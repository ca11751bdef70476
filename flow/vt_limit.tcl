# threshold share
# repairs reach for SLVT freely, so after each repair the SLVT cells with the
# most slack go back to LVT, the same cell and footprint, until the share is
# under SLVT_LIMIT. A cell keeps SLVT where its slack is below the margin.

proc std_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc limit_slvt {margin} {
  set db [ord::get_db]
  set limit $::env(SLVT_LIMIT)
  for {set round 0} {$round < 4} {incr round} {
    set cells [std_cells]
    set slvt {}
    foreach inst $cells {
      if {[string match *_SL [[$inst getMaster] getName]]} {
        lappend slvt [list $inst [cell_slack $inst]]
      }
    }
    set excess [expr {[llength $slvt] - int($limit * [llength $cells])}]
    puts "slvt: [llength $slvt] of [llength $cells] cells, [expr {max($excess, 0)}] over the limit"
    if {$excess <= 0} {
      return
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 1 $slvt] {
      lassign $entry inst slack
      if {$swapped >= $excess || $slack < $margin} {
        break
      }
      set name [regsub {_SL$} [[$inst getMaster] getName] _L]
      set master [$db findMaster $name]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
    puts "slvt: $swapped cells back to LVT"
    if {$swapped == 0} {
      return
    }
  }
}

# setup repair within the share, by a free repair, the limit, and a second
# repair that may take no SLVT cell
proc repair_setup_within_slvt {slvt_margin setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
  limit_slvt $slvt_margin
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  set_dont_use $::env(DONT_USE_CELLS)
}
