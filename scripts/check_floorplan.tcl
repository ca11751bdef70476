proc fail_run {message} {
  puts "FLOORPLAN CHECK CANNOT RUN: $message"
  exit 1
}

foreach name {CHECK_LEVEL CHECK_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail_run "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set folder $::env(CHECK_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set platform $::env(FLOW_HOME)/platforms/asap7

# targets
set targets {
  corr_slice {utilization 60.0 top_layer M6 chains 4}
  demod      {utilization 62.0 top_layer M6 chains 4}
  flatfish   {utilization 60.0 top_layer M7 chains 9}
}
if {![dict exists $targets $level]} {
  fail_run "no targets for level $level"
}
set target [dict get $targets $level]
set utilization_tolerance 2.0
set band_slack 0.1
set slvt_limit 35.0
set eco_density_limit 50.0
set eco_reach 15.0
set channel_limit 12.0
set reserved_offset 0.016
set reserved_pitch 0.192
set track_width 0.032

set results {}
proc verdict {name passed detail} {
  lappend ::results [list $name $passed]
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# views
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef
if {$level eq "flatfish"} {
  foreach partition {corr_slice demod} {
    if {[info exists ::env(CHECK_VIEWS)]} {
      lappend lefs [file join $::env(CHECK_VIEWS) $partition.lef]
    } else {
      lappend lefs [file join [file dirname $folder] $partition views $partition.lef]
    }
  }
}
set floorplan_def [file join $folder floorplan.def]
set placed_def [file join $folder $stage.def]
foreach file [concat $lefs [list $floorplan_def $placed_def]] {
  if {![file readable $file]} {
    fail_run "$file is missing"
  }
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    fail_run "read_lef $lef: $message"
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_fill {master} {
  return [expr {[$master isFiller] || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}]
}

proc is_tap {master} {
  return [string match TAPCELL* [$master getName]]
}

proc box_of {object} {
  set box [expr {[string match *Rect* $object] ? $object : [$object getBBox]}]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc center_of {object} {
  lassign [box_of $object] lx ly ux uy
  return [list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]]
}

proc inside {point box} {
  lassign $point x y
  lassign $box lx ly ux uy
  return [expr {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy}]
}

proc overlap_area {one other} {
  lassign $one alx aly aux auy
  lassign $other blx bly bux buy
  set width [expr {min($aux, $bux) - max($alx, $blx)}]
  set height [expr {min($auy, $buy) - max($aly, $bly)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# placed design
if {[catch {read_def $placed_def} message]} {
  fail_run "read_def $placed_def: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [box_of [$block getCoreArea]]
lassign $core_box core_lx core_ly core_ux core_uy
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set die_box [box_of [$block getDieArea]]
lassign $die_box die_lx die_ly die_ux die_uy
set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![is_fill $master]} {
    lappend cells $inst
  }
}

# starting utilization
# the floorplan holds the synthesized cells with their scan flops, before any
# repair, and its components are counted against the placed design's core
set stream [open $floorplan_def]
set text [read $stream]
close $stream
set cell_area 0.0
set macro_area 0.0
set components [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]]
if {[llength $components] == 0} {
  fail_run "$floorplan_def has no components"
}
foreach {line master_name} $components {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail_run "$floorplan_def names $master_name, which no LEF holds"
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {![is_fill $master]} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
unset text
set wanted [dict get $target utilization]
if {$level ne "flatfish"} {
  set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict utilization/start [expr {abs($start - $wanted) <= $utilization_tolerance}] \
    [format "%.1f%% of the core in cells and macros (%.0f + %.0f um2), target %.0f%% within %.0f points" \
      $start $cell_area $macro_area $wanted $utilization_tolerance]
}

proc instances_of {master_name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# the edge a macro's pins face: the kit's SRAMs have them on the west edge
proc pin_edge {inst} {
  return [dict get {R0 west MX west MY east R180 east} [$inst getOrient]]
}

proc edge_of {box} {
  lassign $box lx ly ux uy
  set distances [list \
    west [expr {abs($lx - $::die_lx)}] east [expr {abs($::die_ux - $ux)}] \
    south [expr {abs($ly - $::die_ly)}] north [expr {abs($::die_uy - $uy)}]]
  set best ""
  set nearest 1e9
  foreach {side distance} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set best $side
    }
  }
  return $best
}

# slvt share
set slvt 0
set counted 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[is_tap $master]} {
    continue
  }
  incr counted
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 0.0}]
verdict slvt_share [expr {$counted > 0 && $share <= $slvt_limit}] \
  [format "%.1f%% of %d cells, at most %.0f%%" $share $counted $slvt_limit]

# routing layers
set tech [ord::get_db_tech]
set top_layer [$tech findLayer [dict get $target top_layer]]
set top_level [$top_layer getRoutingLevel]
set flow_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
verdict routing/flow_setting [expr {$flow_layer eq [dict get $target top_layer]}] \
  "MAX_ROUTING_LAYER is $flow_layer, the level routes up to [dict get $target top_layer]"

# segments of a net's routed wire as {layer low_x high_x}, vias with both of
# their layers at the cut
set decoder [odb::dbWireDecoder]
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set found {}
  $::decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$::decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [[$::decoder getLayer] getName]
      set last ""
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set x [lindex [$::decoder getPoint] 0]
      set low [expr {$last eq "" ? $x : min($x, $last)}]
      set high [expr {$last eq "" ? $x : max($x, $last)}]
      lappend found [list $layer [microns $low] [microns $high]]
      set last $x
    } elseif {$op in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$::decoder getTechVia] : [$::decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$last ne ""} {
        lappend found [list $bottom [microns $last] [microns $last]] [list $top [microns $last] [microns $last]]
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  return $found
}

set too_high {}
set wires_seen 0
proc note_layer {layer net} {
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $::top_level} {
    dict set ::too_high [$net getName] [$layer getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr wires_seen
      if {[$box isVia]} {
        continue
      }
      note_layer [$box getTechLayer] $net
    }
  }
  foreach segment [wire_segments $net] {
    incr wires_seen
    note_layer [$tech findLayer [lindex $segment 0]] $net
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      note_layer [$box getTechLayer] [$bterm getNet]
    }
  }
}
verdict routing/layers [expr {[dict size $too_high] == 0}] \
  "[dict size $too_high] nets or pins above [dict get $target top_layer], of $wires_seen shapes[expr {[dict size $too_high] ? ": [lrange [dict keys $too_high] 0 4]" : ""}]"

# pins on tracks
# a pin off its layer's track grid cannot be reached on a right-way-only layer,
# and a mirrored copy of a block moves its pins by the block's own size
proc on_track {layer point} {
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set count [expr {$vertical ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  lassign $point x y
  set coordinate [expr {round(($vertical ? $x : $y) * $::dbu)}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [expr {$vertical ? [$grid getGridPatternX $index] : [$grid getGridPatternY $index]}] origin lines step
    if {$coordinate >= $origin && ($coordinate - $origin) % $step == 0 && ($coordinate - $origin) / $step < $lines} {
      return 1
    }
  }
  return 0
}
set off_track {}
set pins_seen 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr pins_seen
      set shape [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      lassign $shape lx ly ux uy
      if {![on_track [$box getTechLayer] [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]]} {
        lappend off_track [$bterm getName]
      }
    }
  }
}
foreach macro $macros {
  if {![string match corr_slice [[$macro getMaster] getName]] && ![string match demod [[$macro getMaster] getName]]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    incr pins_seen
    if {![on_track $layer [center_of $iterm]]} {
      lappend off_track "[$macro getName]/[$mterm getName]"
    }
  }
}
verdict pins/tracks [expr {$pins_seen > 0 && [llength $off_track] == 0}] \
  "[llength $off_track] of $pins_seen pin shapes off their layer's tracks[expr {[llength $off_track] ? ": [lrange $off_track 0 3]" : ""}]"

# macro halos
# no cell may stand within the halo that the flow gives the macros
set halo 1.0
set crowded {}
foreach inst $cells {
  set center [center_of $inst]
  foreach macro $macros {
    lassign [box_of $macro] lx ly ux uy
    if {[inside $center [list [expr {$lx - $halo + 0.3}] [expr {$ly - $halo + 0.3}] [expr {$ux + $halo - 0.3}] [expr {$uy + $halo - 0.3}]]]} {
      lappend crowded [$inst getName]
      break
    }
  }
}
verdict keepout/halos [expr {[llength $crowded] == 0}] \
  "[llength $crowded] cells inside a macro's [format %.1f $halo] um halo[expr {[llength $crowded] ? ": [lrange $crowded 0 3]" : ""}]"

# scan chains
set scan_enable [$block findNet scan_en]
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc input_net {inst name} {
  set iterm [$inst findITerm $name]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# the only input of a buffer or inverter, or the input of an AND that scan_en
# does not drive, which the chain and enable traces pass through
proc through_cell {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|HB|CKINV)} $name] && [llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  if {[regexp {^AND2} $name] && [llength $inputs] == 2} {
    foreach net $inputs {
      if {![reaches_enable $net]} {
        return $net
      }
    }
  }
  return NULL
}

proc reaches_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 60} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    if {$net eq $::scan_enable} {
      return [expr {!$inverted}]
    }
    set driver [driver_of $net]
    if {[lindex $driver 0] ne "pin"} {
      return 0
    }
    set inst [[lindex $driver 1] getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $name]} {
      return 0
    }
    if {[regexp {^(INV|CKINV)} $name]} {
      set inverted [expr {!$inverted}]
    }
    set net [through_cell $inst]
  }
  return 0
}

proc clock_port_of {inst} {
  set net [input_net $inst CLK]
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      return ""
    }
    if {[lindex $driver 0] eq "port"} {
      return [[lindex $driver 1] getName]
    }
    set cell [[lindex $driver 1] getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [input_net $cell CLK]
    } else {
      set net [through_cell $cell]
    }
  }
  return ""
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    lappend plain_flops $inst
  }
}
verdict scan/flops [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] registers without scan"

set chain_count [dict get $target chains]
set flow_chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "unset"}]
verdict scan/flow_setting [expr {$flow_chains eq $chain_count}] "SCAN_CHAINS is $flow_chains, the level has $chain_count chains"

set on_chain [dict create]
set ungated {}
set chain_faults {}
set lengths {}
set domains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend chain_faults "no port scan_out\[$chain\]"
    lappend lengths 0
    continue
  }
  set order {}
  set net [$bterm getNet]
  set closed 0
  set held 0
  for {set step 0} {$step < 200000} {incr step} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      break
    }
    if {[lindex $driver 0] eq "port"} {
      set closed [expr {[[lindex $driver 1] getName] eq "scan_in\[$chain\]"}]
      break
    }
    set iterm [lindex $driver 1]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      if {[dict exists $on_chain [$inst getName]]} {
        lappend chain_faults "[$inst getName] is on two chains"
        break
      }
      dict set on_chain [$inst getName] $chain
      lappend order $inst
      set net [input_net $inst SI]
    } elseif {[$master isBlock]} {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
        break
      }
      lappend order $inst
      set net [input_net $inst "scan_in\[$index\]"]
    } else {
      if {[llength $order] == 0 && [regexp {^AND2} [$master getName]]} {
        set held 1
      }
      set net [through_cell $inst]
    }
  }
  if {!$held} {
    lappend ungated "scan_out\[$chain\]"
  }
  if {!$closed} {
    lappend chain_faults "chain $chain does not reach scan_in\[$chain\]"
  }
  set order [lreverse $order]
  set flops 0
  set chain_clocks {}
  for {set position 0} {$position < [llength $order]} {incr position} {
    set inst [lindex $order $position]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    incr flops
    set clock [clock_port_of $inst]
    if {$clock ni $chain_clocks} {
      lappend chain_clocks $clock
    }
    # a synchronizer's first stage must shift straight into its second
    set name [$inst getName]
    if {[regsub {stage1(\S*)$} $name {stage2\1} second]} {
      set next [lindex $order [expr {$position + 1}]]
      if {$next eq "" || [$next getName] ne $second} {
        lappend chain_faults "$name is not followed by $second"
      }
    }
  }
  lappend lengths $flops
  lappend domains $chain_clocks
}
set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
verdict scan/chains [expr {[llength $chain_faults] == 0 && $missing == 0}] \
  "$chain_count chains of [join $lengths {, }] flops, $missing scan flops on no chain[expr {[llength $chain_faults] ? "; [lrange $chain_faults 0 3]" : ""}]"

if {$level eq "flatfish"} {
  verdict scan/outputs_held [expr {[llength $ungated] == 0}] \
    "scan outputs gated by scan_en, so that they stay at 0 in functional mode[expr {[llength $ungated] ? "; not gated: [lrange $ungated 0 3]" : ""}]"
}

set wrong_clock {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wanted_clock [expr {$level eq "flatfish" && $chain == 8 ? "cfg_clk" : "core_clk"}]
  if {[lindex $lengths $chain] > 0 && [lindex $domains $chain] ne [list $wanted_clock]} {
    lappend wrong_clock "chain $chain on {[lindex $domains $chain]}"
  }
}
verdict scan/domains [expr {[llength $wrong_clock] == 0}] \
  "[expr {$level eq "flatfish" ? "chains 0 to 7 on core_clk, chain 8 on cfg_clk" : "every chain on core_clk"}][expr {[llength $wrong_clock] ? ": $wrong_clock" : ""}]"

if {$level ne "flatfish" && [llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict scan/balance [expr {$longest - $shortest <= 1}] "chains of $shortest to $longest flops"
}

set loose_enable {}
set enable_pins 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name] || [string match ICG* $name]} {
    incr enable_pins
    if {![reaches_enable [input_net $inst SE]]} {
      lappend loose_enable [$inst getName]
    }
  }
}
foreach inst $macros {
  set iterm [$inst findITerm scan_en]
  if {$iterm ne "NULL"} {
    incr enable_pins
    if {![reaches_enable [$iterm getNet]]} {
      lappend loose_enable [$inst getName]
    }
  }
}
set port_loads [expr {$scan_enable eq "NULL" ? 0 : [llength [$scan_enable getITerms]]}]
verdict scan/enable [expr {$scan_enable ne "NULL" && [llength $loose_enable] == 0 && $port_loads <= 64}] \
  "$enable_pins scan enable pins, [llength $loose_enable] not reached through buffers from scan_en, $port_loads loads on the port net[expr {[llength $loose_enable] ? ": [lrange $loose_enable 0 3]" : ""}]"

# level by level
proc pins_on {patterns side {from ""} {to ""}} {
  set wrong {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [box_of $bterm]
    lassign [center_of $bterm] x y
    set along [expr {$side in {north south} ? $x : $y}]
    if {[edge_of $box] ne $side || ($from ne "" && ($along < $from || $along > $to))} {
      lappend wrong $name
    }
  }
  return $wrong
}

if {$level eq "corr_slice"} {
  set corner_reach 60.0
  set wrong [pins_on {core_clk} south [expr {$die_width / 2 - 2}] [expr {$die_width / 2 + 2}]]
  verdict pins/clock [expr {[llength $wrong] == 0}] "core_clk at the middle of the south edge"
  set outside {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "core_clk" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [center_of $bterm] x y
    set side [edge_of [box_of $bterm]]
    if {!($side eq "south" && $x >= $die_ux - $corner_reach) && !($side eq "east" && $y <= $die_ly + $corner_reach)} {
      lappend outside $name
    }
  }
  verdict pins/corner [expr {[llength $outside] == 0}] \
    "[llength $outside] pins beyond $corner_reach um of the south-east corner[expr {[llength $outside] ? ": [lrange $outside 0 3]" : ""}]"

  set history [instances_of fakeram_256x64]
  set unpaired {}
  foreach ram $history {
    lassign [box_of $ram] lx ly ux uy
    set partner 0
    foreach other $history {
      lassign [box_of $other] olx oly oux ouy
      if {$other eq $ram || abs($oly - $ly) > 0.01} {
        continue
      }
      if {[pin_edge $ram] eq "east" && [pin_edge $other] eq "west" && $olx > $ux && $olx - $ux <= $channel_limit} {
        set partner 1
      }
      if {[pin_edge $ram] eq "west" && [pin_edge $other] eq "east" && $lx > $oux && $lx - $oux <= $channel_limit} {
        set partner 1
      }
    }
    if {!$partner || $uy < $core_uy - 2.0} {
      lappend unpaired [$ram getName]
    }
  }
  verdict macros/history [expr {[llength $history] == 8 && [llength $unpaired] == 0}] \
    "[llength $history] history macros along the north edge in pairs whose pins face a shared channel[expr {[llength $unpaired] ? "; not so: [lrange $unpaired 0 3]" : ""}]"

  set sums [instances_of fakeregfile_128x64]
  set placed_right 0
  if {[llength $sums] == 1} {
    lassign [center_of [lindex $sums 0]] x y
    set placed_right [expr {$x > ($die_lx + $die_ux) / 2 && $y < ($die_ly + $die_uy) / 2 && [pin_edge [lindex $sums 0]] eq "west"}]
  }
  verdict macros/sums $placed_right "the two-port macro in the south-east quarter, pins facing west toward the accumulators"

  # eco room beside the write pins
  if {[llength $sums] == 1} {
    set regfile [lindex $sums 0]
    set pins_box {}
    foreach iterm [$regfile getITerms] {
      if {[string match w* [[$iterm getMTerm] getName]] && [[$iterm getMTerm] getName] ne "wclk"} {
        set box [box_of $iterm]
        if {$pins_box eq {}} {
          set pins_box $box
        } else {
          lassign $pins_box plx ply pux puy
          lassign $box blx bly bux buy
          set pins_box [list [expr {min($plx, $blx)}] [expr {min($ply, $bly)}] [expr {max($pux, $bux)}] [expr {max($puy, $buy)}]]
        }
      }
    }
    lassign $pins_box plx ply pux puy
    set region [list [expr {max($core_lx, $plx - $eco_reach)}] [expr {max($core_ly, $ply - $eco_reach)}] \
      [expr {min($core_ux, $pux + $eco_reach)}] [expr {min($core_uy, $puy + $eco_reach)}]]
    lassign $region rlx rly rux ruy
    set free [expr {($rux - $rlx) * ($ruy - $rly)}]
    foreach macro $macros {
      set free [expr {$free - [overlap_area $region [box_of $macro]]}]
    }
    set used 0.0
    foreach inst $cells {
      set used [expr {$used + [overlap_area $region [box_of $inst]]}]
    }
    set density [expr {100.0 * $used / $free}]
    verdict keepout/eco_room [expr {$density <= $eco_density_limit}] \
      [format "%.1f%% cell density within %.0f um of the write pins, at most %.0f%%" $density $eco_reach $eco_density_limit]
  }
}

if {$level eq "demod"} {
  set wrong [pins_on {core_clk} west [expr {$die_height / 2 - 2}] [expr {$die_height / 2 + 2}]]
  verdict pins/clock [expr {[llength $wrong] == 0}] "core_clk at the middle of the west edge"
  set east [pins_on {llr_*} east]
  set west [pins_on {sym_* ctl_* stat_* scan_*} west]
  verdict pins/sides [expr {[llength $east] + [llength $west] == 0}] \
    "llr_ pins on the east edge, the rest on the west edge[expr {[llength $east] + [llength $west] ? ": [lrange [concat $east $west] 0 3]" : ""}]"

  set buffer [instances_of fakeram_256x64]
  set column 1
  foreach ram $buffer {
    lassign [box_of $ram] lx ly ux uy
    if {$lx > $core_lx + 0.5 || [pin_edge $ram] ne "east"} {
      set column 0
    }
  }
  verdict macros/buffer [expr {[llength $buffer] == 4 && $column}] \
    "[llength $buffer] symbol buffer macros in a column on the west edge, pins facing east"
}

if {$level eq "flatfish"} {
  verdict outline/ratio [expr {abs($die_width - 2 * $die_height) <= 0.01 * $die_width}] \
    [format "die %.3f x %.3f um, long side east-west" $die_width $die_height]

  set wanted_orient {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180 u_demod R0}
  set wrong {}
  dict for {name orient} $wanted_orient {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong $name
    }
  }
  verdict macros/partitions [expr {[llength $wrong] == 0}] \
    "u_slice0 to u_slice3 in R0, MY, MX and R180 and u_demod in R0, fixed[expr {[llength $wrong] ? "; not so: $wrong" : ""}]"

  # channels, band and strips from the partitions as placed
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_demod} {
    set place_box($name) [box_of [$block findInst $name]]
  }
  set gaps [list \
    middle [expr {[lindex $place_box(u_slice1) 0] - [lindex $place_box(u_slice0) 2]}] \
    demod [expr {[lindex $place_box(u_demod) 0] - [lindex $place_box(u_slice1) 2]}] \
    east [expr {$core_ux - [lindex $place_box(u_demod) 2]}]]
  set wide {}
  dict for {name gap} $gaps {
    if {$gap > $channel_limit || $gap <= 0} {
      lappend wide "$name [format %.3f $gap]"
    }
  }
  verdict channels [expr {[llength $wide] == 0}] \
    "channels of [join [lmap {name gap} $gaps {format "%s %.3f" $name $gap}] {, }] um, at most $channel_limit[expr {[llength $wide] ? "; too wide: $wide" : ""}]"

  # band
  # the demod's height and the 2:1 outline fix the die height, so the band is
  # what the two rows of slices leave of the core, and its utilization follows
  # from that size rather than from a target of its own
  set band [list $core_lx [lindex $place_box(u_slice2) 3] [lindex $place_box(u_demod) 0] [lindex $place_box(u_slice0) 1]]
  lassign $band blx bly bux buy
  set slice_height [expr {[lindex $place_box(u_slice0) 3] - [lindex $place_box(u_slice0) 1]}]
  set derived_height [expr {$core_uy - $core_ly - 2 * $slice_height}]
  set derived_width [expr {[lindex $place_box(u_demod) 0] - $core_lx}]
  verdict band/size [expr {abs($buy - $bly - $derived_height) <= $band_slack && abs($bux - $blx - $derived_width) <= $band_slack}] \
    [format "band %.3f x %.3f um, derived from the outline %.3f x %.3f um" \
      [expr {$bux - $blx}] [expr {$buy - $bly}] $derived_width $derived_height]
  set band_area [expr {($bux - $blx) * ($buy - $bly)}]
  set start [expr {100.0 * $cell_area / $band_area}]
  verdict utilization/band [expr {$start <= $wanted}] \
    [format "top cells of %.0f um2 are %.1f%% of the band's %.0f um2, at most %.0f%%" \
      $cell_area $start $band_area $wanted]

  set channel_boxes [list \
    [list [lindex $place_box(u_slice0) 2] $core_ly [lindex $place_box(u_slice1) 0] $bly] \
    [list [lindex $place_box(u_slice0) 2] $buy [lindex $place_box(u_slice1) 0] $core_uy] \
    [list [lindex $place_box(u_slice1) 2] $core_ly [lindex $place_box(u_demod) 0] $bly] \
    [list [lindex $place_box(u_slice1) 2] $buy [lindex $place_box(u_demod) 0] $core_uy]]
  # channels
  # the middle channel is plain: a hard placement blockage covers it outside
  # the band, and no cell but taps and fill stands in it. The demod channel
  # holds no logic, only repeaters of the nets that pass the demod on their way
  # to the east channel
  set middle_boxes [lrange $channel_boxes 0 1]
  set demod_boxes [lrange $channel_boxes 2 3]
  set unblocked {}
  foreach channel $middle_boxes {
    lassign $channel clx cly cux cuy
    set covered 0
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        continue
      }
      set box [$blockage getBBox]
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] lx ly ux uy
      if {$lx <= $clx + 0.001 && $ly <= $cly + 0.001 && $ux >= $cux - 0.001 && $uy >= $cuy - 0.001} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend unblocked [format "(%.1f %.1f %.1f %.1f)" {*}$channel]
    }
  }
  verdict keepout/blockage [expr {[llength $unblocked] == 0}] \
    "hard placement blockages over the middle channel outside the band[expr {[llength $unblocked] ? "; not covered: $unblocked" : ""}]"
  set in_middle {}
  set in_demod {}
  set repeaters 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAP|FILL|DECAP)} $master]} {
      continue
    }
    set center [center_of $inst]
    foreach channel $middle_boxes {
      if {[inside $center $channel]} {
        lappend in_middle [$inst getName]
      }
    }
    foreach channel $demod_boxes {
      if {[inside $center $channel]} {
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          incr repeaters
        } else {
          lappend in_demod [$inst getName]
        }
      }
    }
  }
  verdict keepout/channels [expr {[llength $in_middle] == 0 && [llength $in_demod] == 0}] \
    [format "%d cells in the middle channel%s, %d logic cells and %d repeaters in the demod channel%s" \
      [llength $in_middle] [expr {[llength $in_middle] ? " ([lrange $in_middle 0 3])" : ""}] \
      [llength $in_demod] $repeaters [expr {[llength $in_demod] ? " ([lrange $in_demod 0 3])" : ""}]]

  set middle_x [expr {([lindex $place_box(u_slice0) 2] + [lindex $place_box(u_slice1) 0]) / 2}]
  set middle_y [expr {($bly + $buy) / 2}]
  set north_span 20.0
  set wrong [concat \
    [pins_on {sym_*} west $bly $buy] \
    [pins_on {llr_*} east [expr {$middle_y - 25}] [expr {$middle_y + 25}]] \
    [pins_on {est_* axi_* core_clk cfg_clk core_rst_n cfg_rst_n} north [expr {$middle_x - $north_span}] [expr {$middle_x + $north_span}]] \
    [pins_on {scan_*} south [expr {$middle_x - $north_span}] [expr {$middle_x + $north_span}]]]
  verdict pins/sides [expr {[llength $wrong] == 0}] \
    "sym_ west at the band, llr_ east, est_, axi_, clocks and resets north and scan_ south of the middle channel[expr {[llength $wrong] ? "; [llength $wrong] pins elsewhere: [lrange $wrong 0 3]" : ""}]"

  # reserved tracks
  # every third M7 track must hold a blockage over the whole die and no shape
  set m7 [$tech findLayer M7]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [microns [$box yMin]] <= $die_ly + 0.001 && [microns [$box yMax]] >= $die_uy - 0.001} {
      lappend blocked [expr {round(([microns [$box xMin]] + [microns [$box xMax]]) / 2.0 * $dbu)}]
    }
  }
  set blocked [lsort -integer -unique $blocked]
  set expected 0
  set unblocked 0
  for {set x $reserved_offset} {$x < $die_ux} {set x [expr {$x + $reserved_pitch}]} {
    incr expected
    if {[lsearch -sorted -integer $blocked [expr {round($x * $dbu)}]] < 0} {
      incr unblocked
    }
  }
  set touching {}
  proc on_reserved {lx ux} {
    set half [expr {$::track_width / 2.0}]
    set first [expr {int(ceil(($lx - $half - $::reserved_offset) / $::reserved_pitch))}]
    set center [expr {$::reserved_offset + $first * $::reserved_pitch}]
    return [expr {$center - $half < $ux && $center + $half > $lx}]
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq $m7 && [on_reserved [microns [$box xMin]] [microns [$box xMax]]]} {
          dict set touching [$net getName] 1
        }
      }
    }
    foreach segment [wire_segments $net] {
      lassign $segment layer low high
      if {$layer eq "M7" && [on_reserved [expr {$low - $track_width / 2}] [expr {$high + $track_width / 2}]]} {
        dict set touching [$net getName] 1
      }
    }
  }
  verdict routing/reserved_tracks [expr {$unblocked == 0 && [dict size $touching] == 0}] \
    "$expected reserved M7 tracks, $unblocked without a full-height blockage, [dict size $touching] nets with M7 shapes on one[expr {[dict size $touching] ? ": [lrange [dict keys $touching] 0 3]" : ""}]"
}

set failed [llength [lsearch -all -index 1 $results 0]]
if {[llength $results] == 0} {
  fail_run "no check ran"
}
puts "FLOORPLAN CHECK [expr {$failed ? "FAIL" : "PASS"}] $level: [expr {[llength $results] - $failed}] of [llength $results] passed"
exit [expr {$failed ? 1 : 0}]
