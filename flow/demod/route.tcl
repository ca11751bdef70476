set layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2}
set setup_margin 0
set hold_margin 16
set route_iterations 64
set slvt_margin 30
set repair_after_hold 1

# wd_in[50] ran 37 nm from the corner of macro 3's rd_out[46] stub on M4
# (demod-final-11), which the deck's corner-spacing rule fails
set reroute_pins {u_symbol_buffer.g_macro[3].u_ram.u_macro wd_in[50]}
