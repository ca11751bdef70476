read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE).def

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc box_um {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set out [open $::env(IMAGE_DATA) w]
puts $out "level [$block getName]"
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"

# macros and partitions
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  puts $out "block [$inst getName] [$master getName] [$inst getOrient] [box_um [$inst getBBox]]"
}

# pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    puts $out "pin [$bterm getName] [box_um [$bpin getBBox]]"
  }
}

# units
# only registers keep their unit in the name. The clock tree is a unit of its
# own, and every other cell takes the unit that most of its neighbours have,
# spreading out from the registers one net at a time
set unit [dict create]
set logic [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set id [$inst getId]
  if {[regexp {^((u|g)_[A-Za-z0-9_]+)(\[[0-9]+\])?[./]} [$inst getName] -> name_unit]} {
    dict set unit $id $name_unit
  }
  if {[$master isBlock]} {
    continue
  }
  dict set logic $id $inst
  if {[dict exists $unit $id]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set unit $id clock_tree
      break
    }
  }
  if {![dict exists $unit $id] && [$master isSequential]} {
    dict set unit $id top
  }
}

proc spread {fanout_limit} {
  global block logic unit
  set open [dict keys [dict remove $logic {*}[dict keys $unit]]]
  set neighbours [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set ids {}
    foreach iterm [$net getITerms] {
      lappend ids [[$iterm getInst] getId]
    }
    if {[llength $ids] > $fanout_limit} {
      continue
    }
    foreach id $ids {
      if {[dict exists $logic $id] && ![dict exists $unit $id]} {
        dict lappend neighbours $id {*}$ids
      }
    }
  }

  while {[llength $open] > 0} {
    set found {}
    set waiting {}
    foreach id $open {
      set votes [dict create]
      if {[dict exists $neighbours $id]} {
        foreach other [dict get $neighbours $id] {
          if {[dict exists $unit $other]} {
            dict incr votes [dict get $unit $other]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend waiting $id
        continue
      }
      set best ""
      set best_count 0
      dict for {name count} $votes {
        if {$count > $best_count} {
          set best $name
          set best_count $count
        }
      }
      lappend found $id $best
    }
    if {[llength $found] == 0} {
      break
    }
    dict for {id name} $found {
      dict set unit $id $name
    }
    set open $waiting
  }
  return [llength $open]
}

# a wide net joins units, so it is followed only for cells that no narrow
# net has placed
spread 16
set left [spread 1000000]
puts "image: [dict size $logic] cells, $left without a unit"

dict for {id inst} $logic {
  set name other
  if {[dict exists $unit $id]} {
    set name [dict get $unit $id]
  }
  puts $out "cell $name [box_um [$inst getBBox]]"
}
close $out
