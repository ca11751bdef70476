# partitions
# the locations already put every block pin on its track, so they are taken
# as given
dict for {name place} $slice_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
place_macro -macro_name u_demod -location [list $demod_x $demod_y] -orientation R0 -exact

# channels
# the middle channel carries the north and south ports' nets to the band. A
# hard blockage keeps every cell out of it, so the port registers and the
# clock roots stand in the band. The demod channel keeps soft blockages and its
# rows, because the clock and the resets reach the LLR port registers east of
# the demod only around it, through that channel and the rows above and below
# the demod
create_blockage -region [list $middle_channel_lx $core_ly $middle_channel_ux $band_ly]
create_blockage -region [list $middle_channel_lx $band_uy $middle_channel_ux $core_uy]
create_blockage -region [list $demod_channel_lx $core_ly $demod_channel_ux $band_ly] -soft
create_blockage -region [list $demod_channel_lx $band_uy $demod_channel_ux $core_uy] -soft

