proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "flatfish: no view of the hardened block $name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap_up {value pitch {phase 0}} {
  return [expr {$phase + ceil(($value - $phase) / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch {phase 0}} {
  return [expr {$phase + floor(($value - $phase) / $pitch + 1e-6) * $pitch}]
}

lassign [master_size corr_slice] slice_width slice_height
lassign [master_size demod] demod_width demod_height

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# the top's cell area with its flops already in their scan form
proc top_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# outline
# the die is twice as wide as it is high. Its width is set by the partitions
# and the channels, and that fixes the band between the two rows of slices,
# unless the top's cells need a taller band to stay at 60% or the demod and
# its clearance are taller than both rows of slices and the band
set row_height 0.27
set core_margin 1.08
set channel_width 12.0
set east_channel_width 12.0
set band_utilization 0.60
set needed_width [expr {2 * $slice_width + $demod_width + $channel_width + $channel_width + $east_channel_width}]
set band_width [expr {2 * $slice_width + $channel_width + $channel_width}]
set band_from_width [expr {$needed_width / 2.0 - $core_margin - 2 * $slice_height}]
set band_from_cells [expr {[top_cell_area] / ($band_utilization * $band_width)}]
# M7 runs only north-south, so nets from the band to the east channel pass
# the demod in rows kept free above and below it
set pin_pitch 0.048
set demod_clearance 1.08
set core_height [snap_up [expr {max(2 * $slice_height + max($band_from_width, $band_from_cells), $demod_height + 2 * $demod_clearance + $pin_pitch)}] $row_height]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {2 * $die_height}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$die_width - $core_margin}]
set core_uy [expr {$die_height - $core_margin}]

# partitions
# the block pins lie on the M4 and M5 tracks (pitch 0.048, offset 0.012), so
# an edge that a copy mirrors must land where origin plus size is 0.024 on
# that grid. The channels come out a little under 12 um
set mirrored_phase 0.024

set demod_x [snap_up [expr {$core_ux - $east_channel_width - $demod_width}] $pin_pitch]
set demod_y [snap_up [expr {$core_ly + ($core_height - $demod_height) / 2.0}] $pin_pitch]

set east_slice_x [snap_up [expr {$demod_x - $channel_width - $slice_width}] $pin_pitch \
  [expr {fmod($mirrored_phase - $slice_width, $pin_pitch)}]]
set west_slice_x [snap_up [expr {$east_slice_x - $channel_width - $slice_width}] $pin_pitch]
if {$west_slice_x < $core_lx} {
  error "flatfish: the core is [expr {$core_lx - $west_slice_x}] um too narrow for the partitions"
}
set south_slice_y [snap_up $core_ly $pin_pitch [expr {fmod($mirrored_phase - $slice_height, $pin_pitch)}]]
set north_slice_y [snap_down [expr {$core_uy - $slice_height}] $pin_pitch]

# slices
# every copy turns its pin corner toward the middle of the band
set slice_places [dict create \
  u_slice0 [list $west_slice_x $north_slice_y R0] \
  u_slice1 [list $east_slice_x $north_slice_y MY] \
  u_slice2 [list $west_slice_x $south_slice_y MX] \
  u_slice3 [list $east_slice_x $south_slice_y R180]]

# band and channels
set band_lx $core_lx
set band_ux $demod_x
set band_ly [expr {$south_slice_y + $slice_height}]
set band_uy $north_slice_y
set middle_channel_lx [expr {$west_slice_x + $slice_width}]
set middle_channel_ux $east_slice_x
set demod_channel_lx [expr {$east_slice_x + $slice_width}]
set demod_channel_ux $demod_x
set middle_x [expr {($middle_channel_lx + $middle_channel_ux) / 2.0}]
set middle_y [expr {($band_ly + $band_uy) / 2.0}]

puts [format "flatfish: die %.3f x %.3f, band %.3f x %.3f, channels %.3f and %.3f, east channel %.3f, west strip %.3f" \
  $die_width $die_height [expr {$band_ux - $band_lx}] [expr {$band_uy - $band_ly}] \
  [expr {$middle_channel_ux - $middle_channel_lx}] [expr {$demod_channel_ux - $demod_channel_lx}] \
  [expr {$core_ux - $demod_x - $demod_width}] [expr {$west_slice_x - $core_lx}]]

set macro_halo 1.0
set tap_distance 25
set tap_row_min_width 2.0
