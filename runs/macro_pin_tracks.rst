Macro pins on the routing tracks
================================

A whole sign-off run on the routed slice of run slice-final-3 failed in drc
and in every check that reads the final netlist. The router itself had left
no violation.

The deck found M4 width and spacing faults along the pin edges of the
history macros, in the 46 windows that it sampled::

  rule/M4.S.2  78 of 'Min. horizontal spacing between M4 : 40nm' at (111.99, 71.48) ...
  rule/M4.W.5  56 of 'Min. horizontal width of M4 : 44nm' at (111.99, 74.65), (123.04, 74.65) ...

The macros had been placed at the positions that the channel widths gave,
such as x = 95.293 um for the MY macro of the third pair. Their pins, squares
of 0.024 um on M4, then sat 5 nm off the M5 tracks, and the router reached
them through short jogs that the deck rejects. The macros now stand where
their pin centres meet the M4 and M5 tracks (``on_pin_tracks`` in each
level's ``macros.tcl``). The history macros and the demod's macros routed
clean there.

The sum macro did not. Its pins stand twice as dense as the fakeram's, and
on the tracks the router ran its pin wires into the macro's own M4 supply
rails, which leaves 263 violations at its pin edge::

  violation type: Short
    srcs: net:_07100_ net:VSS
    bbox = (178.5120, 23.8080) - (178.5370, 23.8320) on Layer M4
  [WARNING DRT-9910] 263 violations are left after 4 rounds; this layout does not close.

The sum macro now stands half a pitch off the M5 tracks, so that its pins
are reached on M4 alone.

The same run failed every netlist check, because the early macro clock gave
a buffer and a net the same name, which the netlist reader refuses::

  ERROR: Cannot add cell `\macro_clock_leaf_0' because a signal with the same name was already created

and the parasitics check found those nine nets without parasitics. The
branch's buffers are now named apart from their nets.

=======================  ==================  ==================
Run                      Router violations   Deck M4 faults
=======================  ==================  ==================
slice, macros off track  0                   134 in 46 windows
slice, all on track      263 (sum macro)     not run
demod, on track          0                   see below
=======================  ==================  ==================
