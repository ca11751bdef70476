Time of the top's drop analysis
===============================

A whole sign-off run of the top takes about five hours, and almost all of it
is the drop analysis (ir). The 22 December run on top-final-11 took
17,492 s in ir against 2,192 s for the longest other check (drc), so
``make signoff`` cannot fit a working session for that reason alone. The
folder of each run (ir/) holds the solver's script, log and results for each
net, and their times show where the hours go.

Where the time goes
-------------------

The solver itself (OpenROAD's analyze_power_grid, one run for each net) takes
under a minute on the top's 1.19 million resistors::

  ir/VDD.log.cmd   03:25:18   (top-final-12, whole run started 03:14:48)
  ir/VDD.log       03:26:19   Number of resistors: 1193733

The rest lies in the command's own processing before and after each solver
run, which works on the feed points one at a time. The same layout (top-final-11)
was analysed with ``--only ir`` on every 32nd and every 8th point of each
row of signoff/flatfish_sources.toml, made by a one-off filter and not
committed:

=====================  ============  =========  ===========================
Feed points (VDD+VSS)  ir, seconds   s a point  worst drop VDD / VSS
=====================  ============  =========  ===========================
533 + 492              1,001         0.98       10.64% / 12.66% (u_slice1)
2,093 + 1,932          3,915         0.97       5.13% / 6.38% (u_slice0)
16,666 + 15,384        17,492        0.55       0.44% / 0.45% (no partition current)
=====================  ============  =========  ===========================

The first two ran side by side with other runs on 15 cores, and the third
was the 22 December whole run. The time grows with the number of feed points,
at roughly half a second to a second a point, and not with the resistors,
which are the same in all three.

The feed points
---------------

The points are the SoC's feed: M8 straps every 20 um, each landing on every
M7 strap of its supply that it crosses (plan, Power grid and IR drop). The M7 straps are
minimum-width wires between the reserved tracks, one pair every 0.384 um, and
at the top they meet the partitions only at the partitions' M6 pin stripes.
With fewer points each unfed strap carries its current along its length to
the next fed one, and the drop rises several times over (table above). The
grid and the full feed are therefore kept: the 1.5% share of the top leaves
no room for a sparser feed, and a sparser list of points would describe a
feed that the SoC does not have.

Consequence
-----------

``make signoff`` runs the partitions side by side (about 35 minutes on a
loaded machine) and then the top with the whole machine, whose run lasts
about five hours with the full feed. Rebuilding every level from a clean
checkout takes about 15 minutes more. The whole target therefore needs about
six hours, nearly all of it one core busy in the top's drop analysis, and
the ECO revision's top, when it runs, must run beside the base top's rather
than after it.

The drop figure itself is a separate matter: with the partitions' own runs
in place the analysis draws each partition's current at one node at its
centre, and reads 3.94% on VDD there with the full feed (signoff/pending,
``flatfish:ir:drop/*``).

Whole runs of 23 December
-------------------------

The whole runs of flatfish (from 7153cb7, ``-j 6``) and flatfish_eco (from
2eeacc6, ``-j 10``), side by side with the full feed of 32,050 points, spent
15,716 s and 16,285 s in the drop analysis, and the runs took 4 h 22 min and
4 h 31 min in all. Both ended at 2.06% on VDD and 2.51% on VSS at u_slice0's
centre node (signoff/pending).

Runs of 23 and 24 December
--------------------------

In ``make signoff`` from a clean clone of 450f37c the tops' drop analysis
wrote its solver files at 22:05 (VDD), 00:44 (VDD) and 01:21 (VSS), and
was still running at 02:45, 4 h 48 min after it started, beside other
runs on the machine. In the run from 6063b76 (top-final-14) the first VDD
pass came at 02:29, two hours after the tops started, and read 2.06% again,
the same node figure as before::

  Net              : VDD
  Worstcase IR drop: 1.30e-02 V
  Percentage drop  : 2.06 %
  Number of resistors: 1129975

The time between the solver's passes, not the passes themselves (each under a
minute), sets the length, as the table above says.

Whole runs of 25 December
-------------------------

Whole runs of flatfish and flatfish_eco (``make -j 2 signoff-flatfish
signoff-flatfish_eco``, ``-j 7`` each, from f9323c6 on top-final-17 with
demod-final-12, the partitions' runs of 5588502 and 66a962b in place)
started at 00:52 UTC. Every check that ran beside the analysis had passed
by 01:30 (26 at flatfish and 27 at flatfish_eco, drc last at 2,229 s);
levels, goals and record had not run. The solver's files of flatfish came at::

  ir/VDD.log   01:01   Percentage drop  : 3.94 %
  ir/VDD.log   03:24   Percentage drop  : 2.06 %   (u_slice0 centre, M1)
  ir/VSS.log   04:04   Percentage drop  : 5.25 %   (u_slice2 centre, M1)
  ir/VSS.log   06:12   Percentage drop  : 2.51 %

and the first three of flatfish_eco within two minutes of them, with 5.26%
on VSS. The figures are those of the 23 December run, which ended at 2.06%
and 2.51%. As then, the hours lie between the passes (2 h 23 min and
2 h 8 min), and the analysis had not ended 5 h 30 min after the start, when
this section was written; the runs were stopped at the end of the working
session, so levels, goals and record did not run.

Second whole runs of 25 December
--------------------------------

Whole runs of flatfish and flatfish_eco (``make -j 2 -k signoff-flatfish
signoff-flatfish_eco``, ``-j 7`` each) started at 07:06 UTC on the same
layouts and partition runs as the runs above, from 618cbc1, whose design
files are those of f9323c6. Nothing else ran on the machine after 08:02.
Every check that ran beside the analysis had passed by 07:38 (26 at
flatfish and 27 at flatfish_eco). The solver's files came at::

  flatfish      ir/VDD.log   07:17   Percentage drop  : 3.94 %
  flatfish      ir/VDD.log   09:09   Percentage drop  : 2.06 %
  flatfish      ir/VSS.log   09:51   Percentage drop  : 5.25 %
  flatfish      ir/VSS.log   12:14   Percentage drop  : 2.51 %
  flatfish_eco  ir/VDD.log   07:15   Percentage drop  : 3.94 %
  flatfish_eco  ir/VDD.log   09:30   Percentage drop  : 2.06 %
  flatfish_eco  ir/VSS.log   10:15   Percentage drop  : 5.26 %

The figures are those of every earlier run. The gap between the VDD passes
was 1 h 52 min on the otherwise idle machine, against 2 h 23 min in the
first run of the day, and 2 h 23 min between the VSS passes of flatfish.
Neither analysis had ended at 12:41, 5 h 35 min after the start, when this
section was written, and the runs were stopped at the end of the working
session, so levels, goals and record did not run at the tops in them. The
whole runs of 23 December remain the only ones whose analysis ended
(4 h 22 min and 4 h 31 min in all).
