Functional ECO of the slice: layout, equivalence and sign-off
=============================================================

The ECO revision of corr_slice (saturated superframe sums with convergent rounding and a sticky overflow flag on est_spare) was laid out as a scripted stage on the base revision's routed database, build/corr_slice/route.odb. The patched RTL was synthesized with the base's script and settings (42,398 cells and 6,717 registers, against 42,708 and 6,715). Before the netlist update, every flop of the new netlist was given the scan cell of its base twin and stitched in the base's chain order, read from the routed database, and the two new registers (u_sum_update.round_carry_i and round_carry_q) were inserted into chain 3 behind u_sum_update.value_q[1], the nearest base flop of their clock gate. The place-and-route tool's netlist update then paired every register by name, changed no flop's cell, proved 9,445 nets unchanged and brought in 92 gates and the two flops. The cells that drive clock nets were locked during the update, and both new flops hang on the existing leaf net clknet_leaf_0__07316_ below u_sum_update.u_gate_value. Only nets without wires were routed again, with no router violation left.

The saturation select depends on the carry out of the 25-bit sum, so the new logic lengthens the read-modify-write path beside the sum macro. As placed by the update, the worst setup slack was -618 ps at spare/D and the total_i and total_q registers (63 endpoints), and -326 ps after sizing alone. Buffering and rebuilt cones of logic closed it. Repair was limited to sizes, thresholds, rebuilt cones and buffers, because moving cells along late paths disturbed more base cells for no gain. The result meets timing in the flow and at sign-off, but the change reaches 513 added and 318 moved cells, over the specification's bound of 300 added or moved cells. Locking the base cells, or leaving out buffering or rebuilding, kept the count lower but left the path between 33 and 408 ps short, so no tried setting meets both.

Results
-------

================================  ===========================  ===========================
Figure                            Base (slice-final-5)         ECO revision
================================  ===========================  ===========================
Placed cells                      47,482                       47,931
Registers                         6,715                        6,717
Setup, flow final (SS)            +8.9 ps                      +4.1 ps
Setup, sign-off                   +18.4 ps                     +9.1 ps
Hold, sign-off (FF)               +8.9 ps                      +5.7 ps
Power, sign-off                   75.5 mW                      75.6 mW
Static IR drop, sign-off          0.751%                       0.751%
Scan chains                       1679, 1679, 1678, 1679       1679, 1679, 1678, 1681
Cells added / removed             (start)                      513 / 64
Cells resized / moved             (start)                      210 / 318
Added or moved, at most 300       (start)                      831, fails
Router violations                 0                            0
================================  ===========================  ===========================

The own cell count (scripts/eco_cell_count) and sign-off's frozen figures agree on every count. Macros, pins and the supply wiring (every special net) are unchanged, and the slice's abstract LEF is identical to the base's. The count fails on a copy of the base DEF with 400 cells moved two sites east (tests/cases/eco_cell_count), as it must.

Equivalence
-----------

Both proofs ran through the project's equivalence script (``make
lec-corr_slice_eco``), the ECO's against the patched RTL list, and both
ended with exit 0 and an equivalent verdict, RTL against synthesis with
registers free and synthesis against the final netlist register by
register with scan_en held at 0. tools/README.rst (Log excerpts) gives the
verdict lines. The base revision (make lec-corr_slice) gave the same two verdicts on its own RTL and final netlist.

Scan
----

The scan shift simulation passes on the ECO netlist: 4 chains of 1679, 1679, 1678 and 1681 flops shift with scan_en high, and all 6,717 scan flops are chained. The base flops keep their chain order exactly, and the two new flops sit 2.4 um and 3.3 um from their predecessor.

Sign-off
--------

A first whole run of signoff/corr_slice_eco.toml, without ``--record``,
failed on the cell-count goal and on the missing record. The whole run with
``--record`` on the committed stage (build/signoff/corr_slice_eco, 1,073 s)
passed 28 checks, frozen among them (clock tree, ports, pins, pin order and
outline against build/corr_slice/final.def, with the two new flops
excepted), with setup +9.1 ps, hold +5.7 ps, 75.6 mW, 0.751% drop and
mutants 30 of 30 and 19 of 20. Its verdict is SIGNOFF OPEN, with the cell
count on the pending list::

  fail eco_cells_touched: 831 (at most 300)
  SIGNOFF OPEN corr_slice_eco (not signed off): 28 passed; open: goals

At the top, flatfish_eco is the base top's DEF, netlist and parasitics, merged with the ECO slice's GDS and timed with its views. The flow's timing of it reads +7.1 ps setup and +8.0 ps hold, as for the base top, and its DEF holds the same 33,510 components as the base's. A run of signoff/flatfish_eco.toml with ``--only`` (every check but ir, coverage, mutants, gatesim, antenna, rebuilt, faults and record) passed 25 checks, frozen among them (ports, netlist, logic and clock tree against the base top's netlist), with setup +6.7 ps and hold +7.9 ps by the slices' Liberty views, 1.475 Gbaud, and DRC and LVS passed. It failed the levels check alone, because the slice's own run was a FAIL at that time::

  FAIL  levels       1 of 2 items passed, 0 s
          fail corr_slice: build/signoff/corr_slice_eco/report.json says FAIL

Not run
-------

The top's drop analysis (ir), which takes most of a whole run's five hours, was not run for flatfish_eco, nor were its coverage, mutants and gate simulation. Flat timing across the ECO slice and the top was not run. flatfish_eco has no whole run and no row in runs/signoff.csv. A second ``--only`` run on the committed stage (every check but ir, antenna, rebuilt, faults and record; 1,864 s) passed 28 checks with setup +6.7 ps, hold +7.9 ps and 1.475 Gbaud, and left levels open under the pending row that follows from the slice's count.
