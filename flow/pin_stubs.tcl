# macro output stubs
# an output pin that drives nothing gets no wire, and the macros' pins are
# 24 nm squares on M4, below the layer's 44 nm minimum length. Each such pin
# gets a special stub of minimum width that runs 72 nm out of the macro, long
# enough for the minimum area of 0.002 um2, so that the router keeps its
# spacing to it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stub_layer [[ord::get_db_tech] findLayer M4]
set stub_length [expr {round(0.072 * $dbu)}]
set minimum_length [expr {round(0.044 * $dbu)}]
set stubs 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      continue
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne [$stub_layer getName]} {
      continue
    }
    set rect [$iterm getBBox]
    if {[$rect dx] >= $minimum_length} {
      continue
    }
    if {[$rect xMin] == [$outline xMin]} {
      set x_low [expr {[$rect xMin] - $stub_length}]
      set x_high [$rect xMax]
    } elseif {[$rect xMax] == [$outline xMax]} {
      set x_low [$rect xMin]
      set x_high [expr {[$rect xMax] + $stub_length}]
    } else {
      error "pin stubs: [$inst getName]/[[$iterm getMTerm] getName] lies on neither side edge"
    }
    $net setSpecial
    $iterm setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $stub_layer $x_low [$rect yMin] $x_high [$rect yMax] NONE
    incr stubs
  }
}
puts "pin stubs: $stubs unloaded macro pins extended on M4"
