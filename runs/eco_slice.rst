Functional ECO of the slice: layout, equivalence and sign-off
=============================================================

The ECO revision of corr_slice (saturated superframe sums with convergent
rounding and a sticky overflow flag on est_spare) is laid out as a scripted
stage on the base revision's routed database, build/corr_slice/route.odb
(``make final-corr_slice_eco``). The RTL, model and bench of the revision are
the patch in eco/, unchanged by what follows.

First layout: synthesized cones (22 December)
---------------------------------------------

The first stage took the synthesized netlist of the patched RTL into the
database with the place-and-route tool's netlist update alone. The update
brought 92 gates and the two rounding-carry flops, and the worst setup slack
was -618 ps at the sums and the flag (63 endpoints), -326 ps after sizing
alone. Synthesis builds the 25-bit sum with its carry-in as a new adder,
whose carries all differ from the base's, and the update joins the new
carry-in and saturation behind the base's sum as an incrementer and a select,
a long chain on the slice's tightest path. Buffering and rebuilt cones closed
it (+9.1 ps setup at sign-off), but the change reached 513 added and 318
moved cells, 831 against the specification's 300. Locking the base cells, or
leaving out buffering or rebuilding, kept the count lower but left the path
33 to 408 ps short.

Second layout: the change made in the base's gates (23 December)
-----------------------------------------------------------------

The base's read-modify-write path has 55 to 83 ps of setup slack at SS in the
flow's timing of the routed base (total_q[23] and total_i[23]), enough for one
gate behind each sum bit if no carry is rebuilt. flow/corr_slice_eco/patch.tcl
therefore makes the sums' change by hand in the base's own gates before the
netlist update, and checks each structure that it expects as it reads it
(any difference stops the stage):

- Carry-in. The base's generate of bit 0, ~(old0 & value0), feeds the carry
  chain at bit 1 only. It is replaced there by ~maj(old0, value0, carry),
  formed as ~g0 & (~p0 | ~carry) so that dump_first still meets one gate
  ahead of the chain, and sum bit 0 takes one XNOR with the carry. Every
  other carry gate of the adder stays.
- Saturation. The sum overflows upward when both operands are positive and
  the carry into bit 23 is 1, and downward when both are negative and it is
  0. Since bits 19 to 23 of the value are its sign, c23 = old22 & old21 & c21
  for a positive value and ~c23 = ~old22 & ~old21 & ~c21 for a negative one,
  so both conditions are taken from c21, two majority gates ahead of c23,
  with the operands' signs, old22 and old21 gathered early. Bits 0 to 22
  become (s | up) & ~down, and bit 23 (s | down) & ~up, one OA21 behind each
  of the base's sum gates; each condition drives twelve bits from one of two
  gates.
- Flag. spare takes value_valid & ~reset & overflow | ~reset & spare &
  ~(value_valid & dump_first) in place of its tie cell, as a NAND of each
  channel's term and the hold term.
- The two rounding-carry flops are created with their RTL names, on the
  value registers' clock leaf and scan enable.

The netlist update then pairs every register by name and proves the sums and
the flag equal to the patched netlist's, so it keeps the hand-made logic and
brings in only the rounding carries' logic::

  5 register inputs of 27,880 get another signal (the two rounding carries'
  D and three scan inputs); 35 gates come; 9,465 nets proved equal

After the update, each round takes the worst path to every register input
behind the patch (the 48 sum bits, the flag and the rounding carries) whose
slack is under 10 ps, and gives each cell on it, clock cells and flops
excepted, its fastest-threshold twin, which keeps its footprint; two rounds
swapped 3 cells. The stage's own message and the project's count agree::

  eco: 128 cells added, 2 removed, 15 resized, 19 moved

Results
-------

================================  ===================  ====================  ====================
Figure                            Base (slice-final-5)  ECO, first layout     ECO, second layout
================================  ===================  ====================  ====================
Cells added (by hand / update)    (start)              513 (update, repair)  128 (88 / 35, 5 repair)
Cells moved                       (start)              318                   19
Added or moved, at most 300       (start)              831, fails            147, passes
Cells removed / resized           (start)              64 / 210              2 / 18
Setup, flow (SS)                  +8.9 ps              +4.1 ps               +2.3 ps
Hold, flow (FF)                   +5.1 ps              +5.7 ps               +5.1 ps
Router violations                 0                    0                     0
Scan chains                       1679, 1679, 1678,    1679, 1679, 1678,     1679, 1679, 1678,
                                  1679                 1681                  1681
================================  ===================  ====================  ====================

The removed cells are the spare register's tie cell and one buffer of the
update. scripts/eco_cell_count (``make check-eco-cell-count``) counts 128
added, 2 removed, 18 resized and 19 moved of 50,150 cells, with macros, pins
and every special net unchanged, and it fails on a copy of the base DEF with
400 cells moved two sites east (tests/cases/eco_cell_count), as it must. The
ECO top (flatfish_eco) holds the base top's 33,510 cells unchanged (count 0
of at most 0); the flow's timing of it with the ECO slice's views reads +7.1
ps setup and +8.0 ps hold.

Equivalence and scan
--------------------

Both proofs ran through the project's equivalence script
(``make lec-corr_slice_eco``) on the second layout: RTL against synthesis
with registers free, and synthesis against the final netlist register by
register with scan_en held at 0. Both ended with exit 0 and an equivalent
verdict; tools/README.rst (Log excerpts) gives the verdict lines and the
update's message. The scan shift simulation
(``make check-scan-corr_slice_eco``) passes: 4 chains of 1679, 1679, 1678 and
1681 flops shift with scan_en high, the base flops in their order and the two
new flops behind u_sum_update.value_q[1].

Sign-off
--------

The whole run of signoff/corr_slice_eco.toml with ``--record`` at commit
2eeacc6 (build/signoff/corr_slice_eco, 529 s at ``-j 10``, 23 December)
passed every check::

  PASS  frozen       6 of 6 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF PASS corr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================  ==============  ==============  ====================
Figure                            Base            ECO, first      ECO, second layout
================================  ==============  ==============  ====================
Verdict                           SIGNOFF PASS    SIGNOFF OPEN    SIGNOFF PASS
Setup (SS)                        +18.4 ps        +9.1 ps         +10.0 ps
Hold (FF)                         +8.9 ps         +5.7 ps         +8.8 ps
Power                             75.5 mW         75.6 mW         75.5 mW
Static IR drop (VSS)              0.751%          0.751%          0.751%
eco_cells_touched (at most 300)   (start)         831             147
Cell area                         6,834 um2       6,882 um2       6,848 um2
================================  ==============  ==============  ====================

The worst setup path is the new flag's, u_sum_update.value_q[0] through the
carry chain and c21 to spare/D. frozen found no change in ports, pins, pin
order, outline or clock tree beyond the two listed flops. The mutants of that
run caught 30 of 30 and 19 of 20: the survivor, as in the base, drops the
reset of a history macro's read flag, which only the slice's own bench
catches. That bench expects the base's truncated, wrapping sums, so the ECO
revision's copy of it (in the patch) now expects rounding and saturation and
checks that its stimulus saturates nothing, and signoff/corr_slice_eco.toml
runs it. ``--only bench,mutants`` on the same layout with it (commit 1c16455)
caught 30 of 30 and 20 of 20.

``signoff run --release`` on this layout is recorded in runs/release.rst.

Flat timing
-----------

The project's flat timing of the ECO top (scripts/flat_timing with the
netlists and parasitics of the whole runs of corr_slice_eco and
flatfish_eco, 23 December) reads, with each input of a gate timed alone
as the Liberty tables and sign-off time them (``make flat-timing-tables``
with FLAT_SIGNOFF_corr_slice and FLAT_SIGNOFF_flatfish set to those runs):
setup +9.8 ps at SS, on the new flag's path in each slice
(u_sliceN/u_sum_update.value_q[0] to u_sliceN/spare), and hold +7.9 ps at
FF. In the place-and-route timer's joint-input model (``make flat-timing``)
the worst setup is the base's -14.6 ps inside the demod's equalizer, which
the ECO does not touch (signoff/pending, flat_timing/func/SS/setup).
