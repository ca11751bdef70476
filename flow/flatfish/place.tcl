# the top's cells fill only the band and the strips at the west and east
# edges, so the density is held below the partitions' own
set place_density 0.55
set setup_margin 0
set slvt_margin 40

# llr port
# the LLR registers sit in the east channel, within 40 um of the middle
# where the demod's output pins and the LLR ports face each other, so that the
# LLR link does not have to pass the demod. The group is made here, after the
# scan swap, which replaces every flop
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set demod_box [[$block findInst u_demod] getBBox]
set core [$block getCoreArea]
set east_lx [expr {[$demod_box xMax] + $dbu}]
set middle [expr {([$demod_box yMin] + [$demod_box yMax]) / 2}]
set reach [expr {40 * $dbu}]
set region [odb::dbRegion_create $block llr_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $east_lx [expr {$middle - $reach}] [$core xMax] [expr {$middle + $reach}]
set group [odb::dbGroup_create $region llr_port]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_llr_port.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "flatfish: $members LLR port cells held in the east channel"

# the demod channel holds no logic
# its soft blockages keep the global placer's cells out only where it finds
# room elsewhere, and a register beside the demod's west pins can stay in the
# channel, or be moved there by the detailed placement. After the global
# placement and again after the last detailed placement, every cell there but
# the repeaters moves to the nearest row of the band at the same x, and a
# detailed placement legalizes it
proc clear_channels {} {
  set block [ord::get_db_block]
  set lower [[$block findInst u_slice3] getBBox]
  set upper [[$block findInst u_slice1] getBBox]
  set demod [[$block findInst u_demod] getBBox]
  set channel_lx [$upper xMax]
  set channel_ux [$demod xMin]
  set band_ly [$lower yMax]
  set band_uy [$upper yMin]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [regexp {^(BUF|INV|HB|CKINV|TAP|FILL|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx < $channel_lx || $cx > $channel_ux || ($cy >= $band_ly && $cy <= $band_uy)} {
      continue
    }
    if {$cy > $band_uy} {
      set y [expr {$band_uy - [$master getHeight]}]
    } else {
      set y $band_ly
    }
    $inst setLocation [$box xMin] $y
    incr moved
    puts "flatfish: [$inst getName] moved from the demod channel into the band"
  }
  puts "flatfish: $moved cells moved from the demod channel into the band"
}
