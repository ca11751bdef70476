# early macro clock
# the tree builder would clock the macros with the registers, so their clock
# pins are taken off before the tree is built and get a branch of their own
# from the clock port. It holds a delay chain at the port, a driver at the
# centre of the macros and one buffer at each macro. The chain grows until the
# macros are about macro_clock_lead ahead of the mean register, which meets
# their hold with fewer buffers and gives the read paths the same time.
# Buffers and nets take different names, because a netlist reader refuses a
# cell that has the name of a net.

# only the masters in macro_clock_masters take the branch, so that a top's
# hardened partitions stay on the tree that the top balances to their views
proc early_macro {inst} {
  if {![info exists ::macro_clock_masters]} {
    return 0
  }
  set name [[$inst getMaster] getName]
  foreach pattern $::macro_clock_masters {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![early_macro $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT"
          && [$net getName] eq $::macro_clock_source} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc detach_macro_clocks {} {
  set block [ord::get_db_block]
  set pins [macro_clock_pins]
  if {[llength $pins] == 0} {
    return 0
  }
  set parked [odb::dbNet_create $block macro_clock_parked]
  set count 0
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $parked
    incr count
  }
  puts "macro clock: $count macro clock pins taken off $::macro_clock_source"
  return $count
}

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc attach_macro_clocks {} {
  set block [ord::get_db_block]
  if {[$block findNet macro_clock_parked] eq "NULL"} {
    return
  }
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set parked [$block findNet macro_clock_parked]
  set source [$block findNet $::macro_clock_source]
  set chain_master [$db findMaster $::macro_clock_chain_buffer]
  set driver_master [$db findMaster $::macro_clock_driver_buffer]
  set leaf_master [$db findMaster $::macro_clock_leaf_buffer]

  # mean register arrival from the tree just built
  estimate_parasitics -placement
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set total [expr {$total + [pin_arrival [$inst findITerm CLK]]}]
      incr count
    }
  }
  set register_mean [expr {$total / $count}]
  set target [expr {$register_mean - $::macro_clock_lead}]

  # one buffer at each macro, beside its clock pins near the top of the pin
  # edge, which faces west in R0 and east in MY
  set spine [odb::dbNet_create $block macro_clock_spine]
  $spine setSigType CLOCK
  set macros {}
  foreach iterm [$parked getITerms] {
    lappend macros [$iterm getInst]
  }
  set macros [lsort -unique $macros]
  set sum_x 0
  set sum_y 0
  set leaf 0
  foreach inst $macros {
    set bbox [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x [expr {[$bbox xMax] + 1 * $dbu}]
    } else {
      set x [expr {[$bbox xMin] - 2 * $dbu}]
    }
    set y [expr {[$bbox yMax] - 1 * $dbu}]
    set buffer [odb::dbInst_create $block $leaf_master macro_clock_leaf_buffer_$leaf]
    set net [odb::dbNet_create $block macro_clock_leaf_$leaf]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $spine
    [$buffer findITerm Y] connect $net
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $parked} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    place_near $buffer $x $y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr leaf
  }
  odb::dbNet_destroy $parked

  # driver at the centre of the macros
  set driver [odb::dbInst_create $block $driver_master macro_clock_driver_buffer]
  [$driver findITerm Y] connect $spine
  place_near $driver [expr {$sum_x / $leaf}] [expr {$sum_y / $leaf}]

  # delay chain at the clock port, grown one buffer at a time
  set port [lindex [$source getBTerms] 0]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set chain_input [odb::dbNet_create $block macro_clock_chain]
  $chain_input setSigType CLOCK
  [$driver findITerm A] connect $chain_input
  set head [odb::dbInst_create $block $chain_master macro_clock_chain_buffer_0]
  [$head findITerm A] connect $source
  [$head findITerm Y] connect $chain_input
  place_near $head $port_x [expr {$port_y + 2 * $dbu}]
  set length 1
  while {1} {
    estimate_parasitics -placement
    set arrival [macro_mean_arrival $block]
    if {$arrival + $::macro_clock_step / 2.0 >= $target || $length >= $::macro_clock_max_chain} {
      break
    }
    set next [odb::dbInst_create $block $chain_master macro_clock_chain_buffer_$length]
    set net [odb::dbNet_create $block macro_clock_chain_$length]
    $net setSigType CLOCK
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    [$next findITerm A] connect $source
    [$next findITerm Y] connect $net
    place_near $next $port_x [expr {$port_y + (2 + $length) * $dbu}]
    set head $next
    incr length
  }

  set report [open $::env(REPORTS_DIR)/macro_clock.rpt w]
  puts $report "mean register clock arrival [format %.1f $register_mean]"
  puts $report "target macro clock arrival [format %.1f $target]"
  puts $report "delay chain $length buffers"
  foreach iterm [macro_clock_pins_on $block] {
    set arrival [pin_arrival $iterm]
    puts $report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [format %.1f $arrival] lead [format %.1f [expr {$register_mean - $arrival}]]"
  }
  close $report
  puts "macro clock: chain of $length buffers, mean macro arrival [format %.1f [macro_mean_arrival $block]] against registers [format %.1f $register_mean]"
}

proc macro_clock_pins_on {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![early_macro $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match macro_clock_leaf_* [$net getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc macro_mean_arrival {block} {
  set total 0.0
  set pins [macro_clock_pins_on $block]
  foreach iterm $pins {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  return [expr {$total / [llength $pins]}]
}
