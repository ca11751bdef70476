Second sign-off pass
====================

Whole ``signoff run`` of every level after the fixes that the first pass
(runs/signoff_first.rst) called for, each with ``--record``, on the
databases of slice-final-5, demod-final-6 and top-final-6. The RTL changed
once since the freeze, to run the top's scan chains through the partitions
(commit ba68d69, called for by flatfish:equiv:macros).

corr_slice
----------

::

  OPEN  drc          3 of 4 items passed, 2523 s
          fail rule/M4.S.2: 66 of 'Min. horizontal spacing between M4 : 40nm' at (111.96, 73.79) ...
  SIGNOFF OPEN corr_slice (not signed off): 26 passed; open: drc

Setup +18.4 ps at SS, hold +8.9 ps at FF, IR drop 0.75% (limit 1.0%),
mutants 30 of 30 and 19 of 20. The macros' own M5 straps took the drop from
1.05% to 0.75%, the second repair_design after hold repair removed the
537 ps slew, and the stubs on the 224 unloaded macro pins removed the M4
width markers. Every one of the 66 M4.S.2 markers pairs a signal pin of a
fakeram_256x64 or fakeregfile_128x64 abstract with the end of the same
abstract's M4 supply rail, 24 nm apart in the kit's LEF (pins from 0 to
0.024 um, rails from 0.048 um). The row in signoff/pending starts with
'tool:'. scripts/macro_pin_drc stands in for it: it merges the design's M4
with the abstracts' pin shapes over the whole die and finds 0 width or
spacing markers that the abstracts alone do not give (332 spacing markers
lie inside the abstracts). It fails on the bad case of
tests/cases/macro_pin_drc, as ``make check-macro-pins-cases`` shows.

demod
-----

::

  SIGNOFF PASS demod: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +15.8 ps at SS, hold +12.2 ps at FF, IR drop 0.92%, mutants 27 of 30
and 20 of 20, DRC and LVS clean. An earlier run on the same database had
passed every check but the two pending rows that it had outgrown (the
mutant row, after the boundary symbols of tb/README.rst, and the record
row). The record check is not applicable in a run that writes the record.
A last whole run without ``--record`` (into build/signoff_demod_final)
judged it as well::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS demod: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

flatfish
--------

The run on top-final-4 failed four checks, each now mended:

- grid: 2,000 rail segments in the strip east of the demod were cut off,
  because the first trim of the M7 grid took the straps out of that strip
  too. Only the two channels between partition columns lose straps now,
  keeping one pair each.
- crossings: scan_in reaches the first slices' scan_in pins directly, and
  its functional false path makes it asynchronous. The crossing is listed
  as 'other' in functional mode.
- lvs: the GDS merge read the partitions' abstracts by relative path, which
  KLayout takes from the DEF's folder, so the three mirrored or turned
  slices stood beside their places. The paths are absolute now.
- ir: the drop analysis could not run on the cut grid.

The same run passed equivalence and the RTL comparison with no register
left undecided, which closed flatfish:equiv:macros and both flatfish:rtl
rows. The run on top-final-5 then missed setup by 2.7 ps::

  fail setup/func/SS: -0.002699 ns (at least 0), u_frame_timer.period_end[2]$_DFF_P_/QN to u_config_shadow.u_active_gate.u_icg/ENA

and was stopped. The ECO stage now delays the clock of such a gate by one
buffer when the registers behind it launch with room (top-final-6).

The run on top-final-6 (commit dbbda48) failed two of the checks that it
finished::

  PASS  lvs          7 of 7 items passed, 1208 s
  PASS  slack        36 of 36 items passed
  FAIL  drc          3 of 4 items passed, 5191 s
          fail rule/M4.S.2: 356 of 'Min. horizontal spacing between M4 : 40nm' at (284.30, 249.80) in flatfish ...

Setup +2.4 ps at SS in functional mode, hold +8.7 ps at FF, shift mode
+6.47 ns and +8.7 ps. All 356 DRC markers lie at the SRAM abstracts inside
the slices; (284.30, 249.80) in the mirrored u_slice1 is the slice's own
(111.96, 73.79). The drop analysis of VDD wrote its voltages, whose lowest
is 0.615167 V at clkbuf_0_core_clk (204.6, 251.9), 2.35% under 0.63 V. All
1,190 cells below 1.5% stand within 40 um of the clock ports at the north
end of the channel between the slice columns, among the core_clk root and
the thirteen BUFx12 of the cfg_clk balance, where the channel keeps one
pair of M7 straps. The VSS analysis had not started an hour and a half
into the run, with 15,600 VDD and 14,400 VSS feed points in the
configuration, six times the first pass's; the run's verdict is not
recorded here.

Outside sign-off, ``make lec-flatfish`` proved the top's RTL equal to its
synthesized netlist and that equal to the final one of top-final-6, in
14 s, once the equivalence step read the partitions' views by real path.

A scratch build that keeps the straps in the channel under the clock ports
(run top-final-7, commit 506ce3c) closed at +11.2 ps setup and +7.9 ps hold in the flow (0 router
violations); sign-off's grid, slack (36 of 36) and electrical checks passed
on it, and its VDD analysis wrote a lowest voltage of 0.62335 V, 1.06% under
0.63 V, at a filler in the strip east of the demod (494.3, 86.1), with no
cell above 1.5%. Its VSS analysis had not finished.

Not run
-------

The shift-mode runs of the partitions are part of each whole run. A whole
run without ``--record`` after the last record was made for the demod
alone.
