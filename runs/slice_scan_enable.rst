Slice: scan enable paths in the repair
======================================

Runs slice-place-1 and slice-cts-0 placed the slice and built its clock tree
at 677.9 ps. Placement ended at -5.8 ps, and the tree at -51.2 ps with a
total of -23.1 ns. The worst paths after the tree all started at the scan
enable port::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: u_dump.u_gate_word.u_icg
                               -51.2   slack (VIOLATED)
  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: u_accumulator.g_group[2].g_tap[7].u_gate_acc.u_icg
                               -46.4   slack (VIOLATED)

The flow's SDC leaves scan_en free so that the shift paths get hold repair.
Its setup paths were therefore timed at the functional period, from an input
delay of half the period to the test enables of the clock gates, which sit
high in the tree and see the clock early. These paths never run at that
speed, since scan_en changes only between shift and capture, both at 10 ns,
and the sign-off modes hold it by case analysis. The repair works on the
worst end first, so it spent its passes on them and left the real paths of
the accumulator array at -45.8 ps.

The flow now takes the setup paths from scan_en out of the repair, and keeps
its hold paths (``scan_enable_setup`` in ``flow/common.tcl``).

=============  ===========  ===========  ==========
Run            Placed WNS   Tree WNS     Tree TNS
=============  ===========  ===========  ==========
slice-cts-0    -5.8 ps      -51.2 ps     -23.1 ns
slice-cts-0b   +21.2 ps     +12.0 ps     0
=============  ===========  ===========  ==========

The exception belongs in ``constraints/corr_slice_flow.sdc`` and its demod and
top twins, beside the note that leaves scan_en free, and is kept in the flow
only until it stands there.
