# channel rows
# the middle channel holds no cells, so the row pieces that tap insertion left
# in it go, with their taps, before the follow-pin rails are drawn from the rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_boxes {}
lappend channel_boxes [list $middle_channel_lx $core_ly $middle_channel_ux $band_ly]
lappend channel_boxes [list $middle_channel_lx $band_uy $middle_channel_ux $core_uy]
set rows_removed 0
set taps_removed 0
foreach channel $channel_boxes {
  lassign [lmap value $channel {expr {round($value * $dbu)}}] lx ly ux uy
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
      odb::dbInst_destroy $inst
      incr taps_removed
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
      odb::dbRow_destroy $row
      incr rows_removed
    }
  }
}
puts "flatfish: $rows_removed rows and $taps_removed taps taken out of the channels"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# reserved tracks
# the SoC routes its host buses on every third M7 track (x = 0.016 + 0.192 k),
# so each of them is blocked over the whole die for wires and straps alike. The
# blockage is half a wire wide: any wire on the track still overlaps it, and
# pdngen then keeps its vias on the neighbouring tracks, which it refuses next
# to a full-width blockage
set m7 [[ord::get_db_tech] findLayer M7]
set track_pitch 0.064
set track_offset 0.016
set reserved_pitch [expr {3 * $track_pitch}]
set blockage_half [expr {[$m7 getWidth] / 4}]
set die_top [expr {round($die_height * $dbu)}]
set reserved 0
for {set x $track_offset} {$x < $die_width} {set x [expr {$x + $reserved_pitch}]} {
  set center [expr {round($x * $dbu)}]
  odb::dbObstruction_create $block $m7 [expr {$center - $blockage_half}] 0 [expr {$center + $blockage_half}] $die_top
  incr reserved
}
puts "flatfish: $reserved M7 tracks reserved"

# core grid
# band and channels carry the partitions' M1/M2 rails and M5/M6 straps. M7
# straps of minimum width run over the whole die on the two free tracks of a
# group, VSS on the first and VDD on the second, one pair every second group.
# A minimum-width M7 strap has 12.5 ohm/um, so the drop from the SoC's M8 feed
# points, 20 um apart along each strap, falls with the number of straps; one
# pair in twelve groups dropped 5.3% at the slices. pdn_trim.tcl takes them
# out of the channels again after pdngen. pdngen centres the first strap on
# the offset from the core edge
set m7_pitch [expr {2 * $reserved_pitch}]
set first_free [expr {$track_offset + $track_pitch}]
set m7_offset [expr {$first_free + ceil(($core_margin - $first_free) / $reserved_pitch) * $reserved_pitch - $core_margin}]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_pitch -offset $m7_offset \
  -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# partitions
# each partition brings its M6 straps as supply pins, and the M7 straps land
# on them through the blocks' own grid
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {corr_slice demod} \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
