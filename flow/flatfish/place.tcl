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
