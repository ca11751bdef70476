Release runs
============

Release 1.0 has not been made. The release bars of the sign-off command
(``signoff run --release``, where nothing may be open) were tried on
23 December at commit c9814e9 on the partitions and the ECO revision's slice,
each with ``-j 4`` beside the others and in a folder of its own:

==============  ====================================================  ========
Level           Verdict                                               Time
==============  ====================================================  ========
corr_slice      SIGNOFF PASS, 29 checks                               1,552 s
demod           SIGNOFF PASS, 29 checks                               1,797 s
corr_slice_eco  SIGNOFF FAIL on goals alone (831 cells, see below)    1,552 s
==============  ====================================================  ========

The release run of corr_slice_eco says::

  fail eco_cells_touched: 831 (at most 300) [open: ...]
  SIGNOFF FAIL corr_slice_eco (not signed off): 29 passed; failed: goals

The tops were not tried with ``--release``: each has open items (the drop
analysis's fault of the command at flatfish, and the slice's cell count
under flatfish_eco), so the release bars fail on them by definition, and
each run lasts about five hours (runs/top_drop_time.rst).

``make signoff`` has not been timed in one piece. Its parts were timed on
this machine: the partitions' whole runs took 1,979 s (corr_slice) and
2,198 s (demod) side by side at ``-j 5`` while the top's run used the rest of
the machine, corr_slice_eco 1,073 s, and the top's whole run on top-final-12 had not ended after five hours, still in the drop analysis's processing of the VSS feed points (its solver had ended at 06:59).
