# partitions
# the locations already put every block pin on its track, so they are taken
# as given
dict for {name place} $slice_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
place_macro -macro_name u_demod -location [list $demod_x $demod_y] -orientation R0 -exact

# channels
# the channels between partitions keep only repeaters and port cells, so the
# global placer is kept out of them and the band holds the top's logic
foreach {lx ux} [list $middle_channel_lx $middle_channel_ux $demod_channel_lx $demod_channel_ux] {
  create_blockage -region [list $lx $core_ly $ux $band_ly] -soft
  create_blockage -region [list $lx $band_uy $ux $core_uy] -soft
}
