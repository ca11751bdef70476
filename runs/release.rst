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

``make signoff`` has not been timed in one piece. Its rebuild, the first
three steps (both partitions with their views, the top, and the ECO
revision's slice, views and top), took 344 s from a clean clone at commit
4cb0534 into an empty build folder, beside the two tops' whole runs. Every
DEF and netlist of that rebuild equals the one that the sign-off runs above
and the tops' whole runs judged, byte for byte, and every GDS equals it
record for record apart from the dates that each library and structure
carries (``make check-rebuild REBUILD=FOLDER``, scripts/gds_compare.py, which
fails on a layout with one box moved: ``make check-gds-compare-cases``).
The runs' verdicts therefore hold for the layout that a clean checkout
builds, though not for the GDS's bytes. The other parts were timed on
this machine: the partitions' whole runs took 1,979 s (corr_slice) and
2,198 s (demod) side by side at ``-j 5`` while the top's run used the rest of
the machine, corr_slice_eco 529 s at ``-j 10``, and a top's whole run takes
about five hours, nearly all of it the drop analysis.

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
