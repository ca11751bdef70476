set layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2}
set setup_margin 0
set hold_margin 5
set route_iterations 64
set slvt_margin 30
# vias may land inside cell pins on M1 only, so the macros' M4 pins are
# reached along M4, which keeps the pin shapes as wide as the deck asks
set via_in_pin_bottom M1
set via_in_pin_top M1
