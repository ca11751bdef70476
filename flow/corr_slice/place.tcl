set place_density 0.64
set setup_margin 0
set slvt_margin 40
