# cfg_clk against core_clk
# the core tree waits for the partitions' own insertion and ends far later
# than the small cfg tree, which turns every crossing between the two into a
# hold miss; a chain of buffers at the cfg_clk port brings the mean cfg
# register up to the mean core register before hold is repaired

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock balance: no register of $clock has an arrival"
  }
  return [expr {$total / $count}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_master [[ord::get_db] findMaster $balance_buffer]
set port [$block findBTerm cfg_clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# the channel below the port is blocked, so the chain starts in the band's
# top row, straight below the port
set band_top [[[$block findInst u_slice0] getBBox] yMin]
set port_y [expr {$band_top - 2 * $dbu}]

# the chain goes between the port and everything that the port drove, and
# grows at the port end one buffer at a time
set loads_net [odb::dbNet_create $block cfg_clk_balanced]
$loads_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $loads_net
}

estimate_parasitics -placement
set target [mean_register_arrival core_clk]
set head ""
set length 0
# buffers and nets take different names, because a netlist reader refuses a
# cell that has the name of a net
while {$length < $balance_max_chain} {
  set buffer [odb::dbInst_create $block $chain_master cfg_clk_balance_buffer_$length]
  if {$head eq ""} {
    [$buffer findITerm Y] connect $loads_net
  } else {
    set net [odb::dbNet_create $block cfg_clk_balance_$length]
    $net setSigType CLOCK
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    [$buffer findITerm Y] connect $net
  }
  [$buffer findITerm A] connect $port_net
  $buffer setLocation $port_x [expr {$port_y - $length * 270}]
  $buffer setPlacementStatus PLACED
  set head $buffer
  incr length
  estimate_parasitics -placement
  if {[mean_register_arrival cfg_clk] >= $target - $balance_step / 2.0} {
    break
  }
}
puts "clock balance: $length buffers put cfg_clk at [format %.1f [mean_register_arrival cfg_clk]] against core_clk at [format %.1f $target]"
