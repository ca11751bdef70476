Demod: SLVT share in the repairs
================================

The specification's limit is 35% of cells in SLVT. Synthesis of the demod
used 16.7%, but the first placement (demod-place-1) reached -2.8 ps with
47.7% of its cells in SLVT, because the repair swaps thresholds freely::

  [INFO RSZ-0051] Resized 79396 instances: 13393 up, 0 up match, 11277 down, 54726 VT

The stock power recovery (``repair_timing -recover_power 100``) changed no
cell on that database. Barring SLVT from the repairs altogether
(demod-place-2) made the repair turn synthesis's SLVT cells into other
flavours as well, and the demod ended at -141.7 ps with 3.8% in SLVT.

The flow now limits the share after each setup repair (``flow/vt_limit.tcl``).
The SLVT cells with the most slack go back to the LVT cell of the same name
and footprint until the share is under ``SLVT_LIMIT`` (33%), and no cell goes
back that has less than ``slvt_margin`` of slack (40 ps at placement, 30 ps
later). A second repair then runs with SLVT barred, so that it cannot push the
share up again.

=============  ==========  ===========  ==========
Run            WNS         TNS          SLVT share
=============  ==========  ===========  ==========
demod-place-1  -2.8 ps     -75.6 ps     47.7%
demod-place-2  -141.7 ps   -159.3 ns    3.8%
demod-place-3  +6.7 ps     0            39.3%
demod-place-5  +4.0 ps     0            23.9%
=============  ==========  ===========  ==========

Run demod-place-3 had the limit but not yet the barred second repair, which
put 6 points back. demod-place-5 has both, on later RTL, so its slack is not
comparable with the first three. The share is measured over placed cells
without taps, fill and macros.
