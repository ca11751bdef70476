Release runs
============

Release 1.0 has not been made, because the top of neither revision is signed
off (its drop analysis, signoff/pending). The release bars of the sign-off
command (``signoff run --release``, where nothing may be open) were tried on
the partitions and on the ECO revision's slice, each in a folder of its own:

==============  ==========  =====================================================  ========
Level           Commit      Verdict                                                Time
==============  ==========  =====================================================  ========
corr_slice      c9814e9     SIGNOFF PASS, 29 checks                                1,552 s
demod           c9814e9     SIGNOFF PASS, 29 checks                                1,797 s
corr_slice_eco  c9814e9     SIGNOFF FAIL on goals alone (first layout, 831 cells)  1,552 s
corr_slice_eco  1c16455     SIGNOFF FAIL on record alone (second layout)           1,019 s
corr_slice_eco  1a52a49     SIGNOFF PASS, 30 checks (second layout)                773 s
==============  ==========  =====================================================  ========

The first three ran on 23 December with ``-j 4`` beside each other, the last
two with ``-j 4`` and ``-j 5`` beside the tops' whole runs. The run at
1c16455 compared its figures with the runs/signoff.csv of that commit, which
still held the first layout's 831 cells::

  fail eco_cells_touched: 147, recorded as 831 (within 16.6)
  SIGNOFF FAIL corr_slice_eco (not signed off): 29 passed; failed: record

and the run at 1a52a49, after the second layout's whole run had been
recorded, passed every check::

  SIGNOFF PASS corr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A release counts the mutants that the design's own bench catches: 30 of 30
and 19 of 20 for corr_slice_eco, whose survivor (a history read flag that
keeps its word through a one-cycle reset) only the slice's own bench catches,
as in the base (tb/README.rst).

The tops were not tried with ``--release``: the drop analysis of each is
open under a fault of the command (signoff/pending), so the release bars
fail on them by definition, and each run lasts about five hours
(runs/top_drop_time.rst).

``make signoff`` in one piece
-----------------------------

``make signoff`` ran once from a clean clone of commit b7493ca into an empty
build folder on a newly set up machine (15 cores), with its default thread
counts (``-j 5`` for each partition, ``-j 7`` for each top) and ``--record``,
from 15:14:05 UTC on 23 December:

=======================================================  ==============  ============
Step                                                     Ended (UTC)     Took
=======================================================  ==============  ============
Rebuild of every level of both revisions to GDS           15:20:22        377 s
corr_slice, demod and corr_slice_eco side by side         15:39:12        1,130 s
flatfish and flatfish_eco together                        not ended       over 18,600 s
Own checks and the ECO's cell count                       not reached
Whole target                                              not ended       over 20,100 s
=======================================================  ==============  ============

Both partitions and the ECO revision's slice passed, on the GDS that this
clean checkout built (it writes no dates, so it equals the GDS of every
later rebuild of the same commit byte for byte)::

  SIGNOFF PASS corr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS corr_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS demod: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and their ``--record`` left runs/signoff.csv unchanged, byte for byte (setup
+18.4, +10.0 and +12.4 ps, hold +8.9, +8.8 and +12.6 ps, 147 ECO cells). The
two tops passed every check that had ended by 20:50 UTC (among them slack,
clocks, sdc, equiv, lvs, drc, gatesim, bench, mutants and coverage) and were
still in their drop analysis, which had run more than 4.5 hours, when the
figures here were written; the target was therefore not timed to its end,
and the tops' verdicts and the own checks of this run are not in this
record. By the earlier whole runs of the tops (runs/top_drop_time.rst) the
drop analysis alone takes 15,716 to 16,285 s, so the whole target needs more
than 5.6 hours on this machine; how much more was not measured.

The partitions' runs list lock as not applicable, because the clone stood
where no ``../shared/lock`` is found; ``signoff run --only lock`` in the
project's own checkout passes it at every level of both revisions, and
``signoff lock`` reads ``LOCK PASS``.

Since commit 3e842ab the GDS merge writes no dates in the library and
structure headers (flow/merge_gds.py), and ``make check-rebuild`` compares
each level's GDS byte for byte, as it does the DEF and netlist (b7493ca). A
clean clone at 3e842ab, built into an empty folder, and the incremental build
of the same sources agreed on all fifteen files (final.def, final.v and
final.gds of corr_slice, demod, flatfish, corr_slice_eco and flatfish_eco).
The check fails on a bad input: with one box added to the demod's GDS it
reads ``check-rebuild: FAIL demod/final.gds differs or is missing`` and
scripts/gds_compare.py names the first differing record (record 5). The
sign-off runs in the table above judged GDS written before that commit,
with dates; the runs of ``make signoff`` judge the GDS written without them.

``make signoff`` on 23 and 24 December
--------------------------------------

Three more runs of ``make signoff`` started from clean clones into empty
build folders on the same 15-core machine, with the default thread counts
and ``--record``. The clones stood beside the project's checkout, so lock was
compared at every level. Other work ran beside them (scratch builds, sign-off
runs with ``--only`` and CI), so their times are upper bounds for an idle
machine.

=======  ========  ================  ==================  =======================================
Commit   Started   Rebuild ended     Partitions ended    Tops
=======  ========  ================  ==================  =======================================
450f37c  21:31:24  21:43:56 (752 s)  21:59:12 (916 s)    see below
90e6861  22:50:11  22:55:50 (339 s)  23:22:19 (1,589 s)  stopped at 23:58, superseded by 6063b76
6063b76  23:58:22  00:07:04 (522 s)  00:28:16 (1,272 s)  see below
=======  ========  ================  ==================  =======================================

At every one of them corr_slice, demod and corr_slice_eco gave SIGNOFF PASS::

  SIGNOFF PASS corr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS corr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At 90e6861 and 6063b76 the demod is the one with the equalizer's constant bits
wired (demod-final-8: setup +5.8 ps, hold +12.2 ps, 0.93% of drop, mutants 28
of 30); the slice is the same byte for byte at all three commits.

The run at 450f37c (the base before the equalizer fix) ended at 03:29:03,
after 21,459 s (5 h 57 min 39 s of wall time by ``/usr/bin/time``, at most
8.4 GB resident in one process), the first ``make signoff`` timed to its end.
Both tops ended open on the drop analysis alone, whose analysis took 19,306
and 19,660 s beside the other runs of the night::

  OPEN  ir           0 of 2 items passed, 19306 s
          fail drop/VDD: 2.0592 % (at most 1.5), 13 mV at u_slice0 (102.408, 195.548) [open: tool: ...]
          fail drop/VSS: 2.5092 % (at most 1.5), 15.8 mV at u_slice0 (102.408, 195.164) [open: tool: ...]
  SIGNOFF OPEN flatfish (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN flatfish_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Its ``--record`` left runs/signoff.csv unchanged. The project's own checks
after it passed but for flat timing in the joint-input model (``flat_timing:
FAIL negative slack: setup func SS -14.6 ps``), the miss of that commit's
design that c4114f2 mends, so the target ended with status 2; the ECO cell
count read 147 cells added or moved at the slice and 0 at the top.

The run at 90e6861 was stopped when CI showed a register of the top in the
demod channel on that commit; its tops were in their drop analysis and gave
no verdict. At 6063b76 both tops passed every check that had ended by 01:02,
about 34 minutes after they started: placement, size, structure, frozen,
design, electrical, parasitics, slack, corners, equiv, grid, crossings,
exceptions, constrained, clocks, sdc, macros, routing, bench, gatesim, power,
coverage, lvs, mutants, rtl and drc. Their drop analysis then ran on alone,
one core each.

``signoff run --release`` was not run on the tops: the command refuses to
combine it with ``--only`` (``SIGNOFF ERROR: a release runs every check:
drop --only``), a whole run of a top lasts over four hours, and its drop item
is open under a fault of the command, so the release bars, where nothing may
be open, fail on both tops by definition.

The build folder of the run at 6063b76 was lost with the machine before its
drop analysis ended, so that run's end is not recorded.

Sign-off of the repaired RTL
----------------------------

After the RTL repairs of 24 December, each level was laid out again
(demod-final-9 and top-final-15; runs/repaired_rtl_layout.rst) and judged
with ``signoff run --record`` in the checkout's own build folder, one step of
``make signoff`` at a time rather than the target in one piece. The three
partitions ran side by side from 17:05 on the build of commit 66a962b, with
five threads each and make checks and a CI run beside them:

==============  ==============  ========  =============================================
Level           Verdict         Time      Figures
==============  ==============  ========  =============================================
corr_slice      PASS, 28        1,306 s   setup +18.4 ps, hold +8.9 ps, drop 0.75%, 75.5 mW
demod           PASS, 28        1,646 s   setup +13.2 ps, hold +12.7 ps, drop 0.99%, 64.5 mW
corr_slice_eco  PASS, 29        1,332 s   setup +10.0 ps, hold +8.8 ps, drop 0.75%, 75.5 mW
==============  ==============  ========  =============================================

::

  SIGNOFF PASS corr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS corr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slice's layout and GDS are the same byte for byte as at 6063b76. The
whole runs of both tops started at 17:35 on the same layouts (commit
a8d8104, whose sign-off inputs equal 66a962b's), with six threads each. Both
passed every check that ended before the drop analysis, 26 checks each,
drc, lvs, equiv, rtl, slack, clocks, electrical, gatesim, bench, mutants
and coverage among them, except flatfish_eco's gatesim, where one run found
no verdict within 20 minutes on the loaded machine::

  FAIL  gatesim      23 of 24 items passed, 1496 s
          fail final/test=workload,cases=cases: fails from seed3: no verdict after 20 minutes

``signoff run signoff/flatfish_eco.toml --only gatesim`` then passed 24 of 24
in 125 s. The drop analysis's first solver pass read 3.94% on VDD at the top,
as on top-final-11, with the partitions' currents drawn at their centres
(signoff/pending). Both runs were stopped at 18:58 in that analysis, so they
gave no verdict and left no record. The demod's whole run on demod-final-10
(the two demapper hold cells) failed its routing check on one M4
corner-spacing marker and was stopped; that layout was taken back.

The demod was then laid out again with a core margin of three rows
(demod-final-11) and, after its whole run failed the routing check on one M4
corner-spacing marker, with that net routed once more (demod-final-12;
runs/repaired_rtl_layout.rst). The top was laid out on its views
(top-final-17) and merged with demod-final-12. At commit 5588502 the demod ran
whole with eight threads, and each top then ran every check but the drop
analysis in one ``signoff run --record --only`` with six threads, while the
drop analysis of each top ran in a run of its own (``--only ir``, one thread,
its own ``--out``). The times are the longest check of each run:

==============  =================  ========  ==============================================
Level           Verdict            Time      Figures
==============  =================  ========  ==============================================
demod           PASS, 28           977 s     setup +12.7 ps, hold +11.4 ps, drop 0.85%,
                                             63.9 mW
flatfish        PARTIAL, 28        2,257 s   setup +3.2 ps, hold +12.1 ps, 376.0 mW;
                passed, ir not               mutants 29 of 30 and 17 of 20
                run
flatfish_eco    PARTIAL, 29        2,267 s   setup +3.2 ps, hold +12.1 ps, 376.1 mW
                passed, ir not
                run
==============  =================  ========  ==============================================

::

  SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PARTIAL flatfish (not signed off): 28 passed; not applicable: frozen, antenna, rebuilt, faults, record; not run: ir
  SIGNOFF PARTIAL flatfish_eco (not signed off): 29 passed; not applicable: antenna, rebuilt, faults, record; not run: ir

The first solver pass of both drop analyses read 3.94% on VDD, as on
top-final-15 (signoff/pending). corr_slice and corr_slice_eco keep their
whole runs at 66a962b, since the slice's layout and GDS are unchanged.
