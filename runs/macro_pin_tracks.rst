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
there with no router violation.

The sum macro did not. Its pins stand twice as dense as the fakeram's, and
on the tracks the router ran its pin wires into the macro's own M4 supply
rails, which leaves 263 violations at its pin edge::

  violation type: Short
    srcs: net:_07100_ net:VSS
    bbox = (178.5120, 23.8080) - (178.5370, 23.8320) on Layer M4

The sum macro now stands half a pitch off the M5 tracks, so that its pins
are reached on M4 alone.

The same run failed every netlist check, because the early macro clock gave
a buffer and a net the same name, which the netlist reader refuses::

  ERROR: Cannot add cell `\macro_clock_leaf_0' because a signal with the same name was already created

and the parasitics check found those nine nets without parasitics. The
branch's buffers are now named apart from their nets.

A second sign-off DRC, on run slice-final-4 with every macro on the tracks,
still failed on the history macros, while the demod (run demod-final-5)
passed in the windows that the deck sampled::

  fail rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm' at (111.96, 73.79) ...
  fail rule/M4.W.5: 34 of 'Min. horizontal width of M4 : 44nm' at (111.98, 74.65), (75.91, 74.65) ...

At those places the router reaches a pin by a V4 via from an M5 wire in the
channel between the two macros of a pair, with no M4 wire. The M4 shape is
then only the pin square of 24 nm and the via's enclosure, narrower than
44 nm, and it stands 24 nm from the macro's M4 supply rail. The demod's
macros face open rows of logic, where the router comes in along M4. Limiting
vias in pins to M1 (``-via_in_pin_bottom_layer`` and ``-via_in_pin_top_layer``)
left the routed database unchanged, byte for byte, so that setting was taken
out again. The fault stays open.

=========================  ==================  ==================
Run                        Router violations   Deck M4 faults
=========================  ==================  ==================
slice-final-3, off track   0                   134 in 46 windows
slice, all on track        263 (sum macro)     not run
slice-final-4              0                   100 in 46 windows
demod-final-5              0                   0 in 45 windows
=========================  ==================  ==================

The next attempts are a wider channel between the macros of a pair, so that
the pins are reached along M4, and a run-time copy of the fakeram LEF whose
pins carry the deck's minimum width, which the router would then extend.
