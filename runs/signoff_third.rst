Third sign-off pass
===================

Whole ``signoff run`` of every level (signoff 1.6d) after five changes to
the layout flow. The final databases are slice-final-5, demod-final-7 and
top-final-11. No RTL changed. The last whole runs were made on a freshly
built machine from commit a85e3a8: ``make views-corr_slice final-corr_slice``
and ``make views-demod final-demod`` rebuilt both partitions with flow
reports equal to those of slice-final-5 and demod-final-7 (setup +8.9 and
+6.4 ps, hold +5.1 and +12.9 ps, 47,482 and 72,637 cells), and the top was
built on them.

Changes
-------

- The GDS merge (flow/merge_gds.py) leaves the fake SRAMs as empty cells.
  Drawn from their LEF, each fakeram_256x64 and fakeregfile_128x64 abstract
  put a signal pin 24 nm from the end of its own M4 supply rail, and the DRC
  deck counted every such pair against rule M4.S.2. The second pass had
  listed those markers as a fault of the command; they came from the
  abstracts in the GDS. As empty cells the macros are black boxes, which
  sign-off takes as their LEF pins in both DRC and LVS. The merge also has
  a stamp of its inputs' content now, so a changed script redoes it.
- The demod's floorplan removes each supply via on M4 within 0.05 um of a
  macro's signal pin (flow/macro_pin_vias.tcl, 140 vias, all at the
  symbol buffer's pin edge, where a core M5 strap crosses the macros). With
  the SRAMs empty, the top's run on top-final-8 had found 22 M4.S.2 markers
  there, each a V4 via landing on a rail end 37 nm from the wire on the
  next signal pin; the demod's own run had not drawn those windows. Keeping
  the signal pins alone in the GDS was tried first and failed LVS at both
  partitions (the macros' supply pins had no shape, so they were no longer
  black boxes).
- The top keeps both pairs of M7 straps in the channel under the clock
  ports (commit 506ce3c), against the 2.35% drop on VDD of top-final-6.
- The top's ECO stage (flow/eco.tcl) moves a register on a port path whose
  clock arrives more than 60% of sign-off's bound (5% of the period) after
  its clock's mean to the net one level up the tree. The first whole run on
  top-final-7 failed the clocks check::

    fail port_skew/func/SS/core_clk: 0.039435 ns (at most 0.033895), u_llr_port.word_valid$_DFF_P_/CLK at 0.6233, mean 0.5839; 1 of 141 port registers over

  and was stopped. In top-final-8 the stage moved u_llr_port.word_valid
  (+45.6 ps by the flow's extraction), u_llr_port.demod_credit (+32.4) and
  u_core_reset.g_port[1].port_reset_q (+29.4), and
  ``--only clocks,slack,electrical`` passed all three (setup +14.6 ps, hold
  +7.8 ps). Its whole run passed every check up to drc, which found the
  demod's 22 markers above, and its drop analysis of VDD gave 3.94% (see
  flatfish below); it was stopped before its VSS analysis, to rebuild the
  demod. In top-final-9 the stage moved two registers.

corr_slice
----------

The whole run on the rebuilt machine (without ``--record``)::

  PASS  drc          3 of 3 items passed
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS corr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with the same figures as below. A whole run on the machine rebuilt from
commit b334c76 (-j 13, 21:40 to 22:08 UTC on 2026-12-22) gave SIGNOFF
PASS with 28 checks and the same figures again. Earlier, a whole run without ``--record``
on the second pass's GDS tried the
M4.S.2 row again and found the same 66 markers (SIGNOFF OPEN, 27 passed,
the record check among them). On the GDS with empty SRAM cells, first
``--only drc,lvs`` in a scratch copy, then the whole run::

  PASS  drc          3 of 3 items passed, 2042 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS corr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +18.4 ps at SS, hold +8.9 ps at FF, IR drop 0.75%, 75.5 mW.

demod
-----

The whole run on its new GDS::

  PASS  drc          3 of 3 items passed
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +12.4 ps at SS, hold +12.6 ps at FF, IR drop 0.86%, 64.7 mW
(demod-final-7). The whole run on the rebuilt machine, without
``--record``, gave the same figures and SIGNOFF PASS with 28 checks, the
record check among them, and so did a whole run on the machine rebuilt
from commit b334c76 (-j 13, 22:09 to 22:38 UTC on 2026-12-22).

flatfish
--------

The first whole run on top-final-11 (``--record``, -j 14, on an earlier
machine at commit a85e3a8) passed every check up to drc, 26 in all, and
was still in its drop analysis when that session ended. Its analysis of
VDD had written its lowest voltage at the node where it drew u_slice2's
whole current, 3.94% under 0.63 V, and signoff/pending listed that as a
'tool:' row. It gave no verdict.

The second whole run on top-final-11 (``--record``, -j 14), on a machine
where every level was rebuilt from commit b334c76 (layout files as at
a85e3a8; flow reports equal to top-final-11's), started on 2026-12-22 at
21:01 UTC. The partitions' whole runs above were made while it went, from
21:40 and 22:09, to use the cores that its drop analysis left idle::

  PASS  parasitics   3 of 3 items passed, 62 s
  PASS  slack        36 of 36 items passed, 63 s
  PASS  clocks       16 of 16 items passed, 210 s
  PASS  power        4 of 4 items passed, 281 s
  PASS  mutants      2 of 2 items passed, 566 s
  PASS  lvs          7 of 7 items passed, 676 s
  PASS  rtl          6 of 6 items passed, 697 s
  PASS  drc          3 of 3 items passed, 1003 s
  PASS  ir           2 of 2 items passed, 17492 s
          note: static, with ideal supplies: VDD at the 16666 points of power.sources; VSS at the 15384 points of power.sources
          note: nothing fails under the pending row flatfish:ir:drop/* in signoff 1.6d: remove the row if its fault is mended
  FAIL  levels       0 of 2 items passed, 0 s
          fail corr_slice: no run of its own has judged this GDS; see 'signoff help levels'
          fail demod: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL flatfish (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Lock, placement, size, structure, crossings, grid, equiv, electrical,
design, corners, bench, coverage, macros, exceptions, constrained, gatesim,
sdc and routing passed as well. Setup +13.1 ps at SS, hold +8.9 ps at FF,
10.3 mW of the top's own cells, 1.475 Gbaud. The drop analysis gave 0.437%
on VDD at clkbuf_3_1_0_core_clk (397.71, 166.05) um and 0.449% on VSS at
clkbuf_leaf_8_core_clk (100.01, 126.36) um, against 1.5%, so the 'tool:'
row is gone from signoff/pending. It took almost five hours, most of them
in one core's work after each net's solve.

The levels check failed because no partition run existed when the top's
run began: the partitions' runs, SIGNOFF PASS on the same GDS (its sha256
in the top's report.json equals the one in each partition's), ended at
22:08 and 22:38. ``signoff run signoff/flatfish.toml --only levels --out
...`` after both passed 2 of 2 items. The rows flatfish:levels:corr_slice
and flatfish:levels:demod in signoff/pending carry this miss until a whole
run of the top follows the partitions' runs; that run has not been made.

Own checks on top-final-11
--------------------------

- scripts/scan_shift_check: 9 chains (43,907 flops through the partitions)
  shift; each partition's four chains shift on their own.
- scripts/clock_report: core_clk 572.9 / 587.9 / 604.2 ps, skew 31.3 ps;
  cfg_clk 592.0 / 601.8 / 605.2 ps; the five partition pins 327.8 / 337.7 /
  341.0 ps (runs/clock_tree.rst).
- scripts/flat_timing: with each input timed on its own, setup +12.3 ps at
  SS and hold +8.9 ps at FF; in the place-and-route timer's joint-input
  model -14.6 ps setup at SS inside the demod, which the demod alone reads
  too (runs/flat_timing.rst).
- scripts/partition_drop.py: worst drop 0.776% at the partitions' pins
  (VSS, u_slice3's south edge), 0.240% on VDD, against 1.5%.
- scripts/macro_pin_drc on the partitions' final DEFs: no design marker in
  corr_slice or demod (332 and 140 spacing markers inside the abstracts
  alone).
- scripts/check_floorplan.tcl at the top: 16 of 18 pass; the band's
  utilization (32.8%) and 46 logic cells in the channels stay open.
- scripts/fourstate_check, loop_latency_check and reset_gate_check pass.
