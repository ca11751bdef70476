set layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2}
set setup_margin 0
set hold_margin 16
set route_iterations 64
set slvt_margin 30
set repair_after_hold 1

# flat timing of the hierarchy in the joint-input model reads these two
# demapper endpoints 1.8 and 0.1 ps short of hold at FF, through a full
# adder whose inputs switch together, where the demod alone has 12 ps
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffer_pins {
  {u_demapper.g_points[4].g_group[2].along[2]$_DFF_P_/D}
  {u_demapper.g_points[2].g_group[0].along[1]$_DFF_P_/D}
}
