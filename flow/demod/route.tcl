set layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2}
set setup_margin 0
set hold_margin 16
set route_iterations 64
set slvt_margin 30
set repair_after_hold 1
