Equalizer: constant flops in the carry-save pipeline
====================================================

Cause
-----

In the joint-input model of the place-and-route timer, the demod of
demod-final-7 missed setup at SS by 14.6 ps on its own sign-off netlist and
parasitics, from u_equalizer.real_middle_q[110] through four full adders into
real_late_q[26]::

  103.2  376.3 v u_equalizer.real_middle_q[110]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  120.1  496.4 ^ _074187_/SN (FAx1_ASAP7_75t_R)
  117.4  613.8 v _074189_/SN (FAx1_ASAP7_75t_L)
  134.8  748.6 ^ _074192_/SN (FAx1_ASAP7_75t_R)
  121.6  870.2 v _104340_/SN (FAx1_ASAP7_75t_R)
         -14.6   slack (VIOLATED)

No full adder of the netlist has two inputs on one net (0 of 5,281), and the
Booth rows already carry an inverted sign bit with one offset constant, so
sign extension is not the cause. The adder _074187_ takes real_middle_q[110],
[138] and [166] (bit 26 of middle rows 3 to 5), and all three flops have their
D tied low. The first stage reduces 28-bit rows, and its tree leaves bits
constant where the rows are zero-padded, where a carry row takes a zero at
bit 0, and at the top bits of the offset constant. Synthesis keeps every
register, so 87 of the 448 bits of each middle register and 3 of the 112 bits
of each late register were flops with a constant D. The timer takes such
flops as one signal, and the adders that two or three of them reach get arcs
with inputs that switch together (27.6 ps more on the B to SN arc of _074189_).
The failing path arrived 75.7 ps later than by the Liberty tables. Of the 94 full adders with such arcs, 80 were in the
equalizer, 10 in the demapper and 4 in the derotator.

Fix
---

The equalizer finds the constant bits of its middle and late rows at
elaboration, by following the grouping of demod_csa_tree on known bits, and
registers only the others (362 of 448 bits and 101 of 112 bits for each of
the real and imaginary parts). The constant bits are wired into the next
tree, where synthesis folds them. A SAT proof on the elaborated equalizer,
with every flop cut, showed all 194 bits constant at the values used, and the
same proof fails when a live bit is claimed constant. One bit of each middle
row set (row 9, bit 24, now real_middle_q[231] and imag_middle_q[231]) is
constant only because a half adder's sum and carry meet again in one
majority, which the known-bit rule does not follow. Synthesis still ties its
D, and it reaches no adder together with another constant flop.

Results
-------

The new build is /var/cache/flatfish/hA/demod. The sign-off parasitics and
netlist of the new layout come from ``signoff run --only parasitics,slack``
(/var/cache/flatfish/hA_signoff_timing), and the demod alone was timed on them
as ``scripts/flat_timing --top demod`` does, under the demod's functional SDC.

===========================================  ====================  ====================
Figure                                       demod-final-7         new build
===========================================  ====================  ====================
Registers, synthesis                         11,396                11,200
Full adders, synthesis                       5,281                 5,016
Constant flops in the equalizer              180                   2
Full adders with joint arcs                  94                    14
Equalizer middle to late, SS setup (joint)   -14.6 ps              +35.6 ps
Equalizer middle to late, SS setup (tables)  +35.0 ps              +35.6 ps
Equalizer, worst SS setup (joint / tables)   -14.6 / +17.5 ps      +20.7 / +21.0 ps
Demod alone, SS setup (joint)                -14.6 ps              +5.7 ps
Demod alone, SS setup (tables)               +12.3 ps              +5.7 ps
Demod alone, FF hold (joint)                 0.0 ps                +9.7 ps
Demod alone, FF hold (tables)                +12.7 ps              +12.2 ps
Sign-off slack, setup / hold                 +12.4 / +12.6 ps      +5.8 / +12.2 ps
===========================================  ====================  ====================

On the synthesized netlists with ideal clocks, the second stage reads
+36.3 ps in the joint model and +109.2 ps by the tables before, and +106.5 ps
in both after. The equalizer no longer holds an adder with joint arcs. The
remaining 14 are in the demapper (g_multiple[*].g_product.q_product and
i_product) and in the derotator (real_rows_q, imag_rows_q), whose registers
also hold constant bits.

The testbench (12 runs), coverage (100% of 555 lines and 173 branches),
mutants (27 of 30, 20 of 20), the design, rtl and equiv checks pass on the
new RTL and build (/var/cache/flatfish/hA_signoff), and both equivalence
proofs of ``make lec-demod`` end with exit 0.

Open
----

The demod's worst setup path is now u_demapper.split_final[2][0][0] to
difference[2][16], a ripple carry, at +5.7 ps in both models. The same group
was the worst by the tables before (+12.3 ps from split_final[1][1][0]). The
RTL change does not reach it. In the new synthesis and repair its launch flop
is an LVT cell (71.4 ps from clock to QN, against 57.0 ps for the SLVT flop
before), and the clocks of both ends differ by about the same as before
(37.1 ps against 40.0 ps), so the loss is in the cells that the flow chose. FF hold in the
joint model is worst at u_demapper.g_multiple[7].g_product.q_product[1] to
g_points[4].g_group[2].along[2] (+9.7 ps, +12.2 ps by the tables), which a
constant flop of the demapper launches. The same change in the demapper,
derotator and phase detector (597 constant flops in all) was not made.

The top on the new demod
------------------------

The demod's new views were built and the top was laid out on them from
synthesis, in a build folder of its own and with the middle channel plain as
in top-final-12. The top's synthesis and clock tree change with the
demod's views, and the estimate link's input path, which crosses the plain
middle channel from the north edge, came out short at sign-off
(``signoff run --only slack,clocks``)::

  fail setup/func/SS: -0.005195 ns (at least 0), est_ready to u_estimate_report.read_pointer[2]$_DFF_P_/D

Its capture register is clocked 63 ps before the register from which
sign-off counts the port budget, while the layout timer takes another
reference register and reads +13.2 ps on the same path. Three repairs on the
routed database were tried:

==========================================================  ===========  ==============
Repair in the routed ECO stage                              setup, SS    port skew
==========================================================  ===========  ==============
setup margin 10 ps (as committed)                           -5.2 ps      not run
setup margin 25 ps                                          -0.12 ps     not run
setup margin 40 ps (same cells as at 25 ps)                 -0.12 ps     not run
margin 25 ps, a clock buffer on short port registers        +11.6 ps     48.1 ps (33.9)
as above, only where the clock stays within the bound       -0.18 ps     38.4 ps (33.9)
==========================================================  ===========  ==============

None of them passes both setup and the port registers' clock skew, so the
RTL change is taken back, and the demod and the top stay as signed off
(demod-final-7, top-final-12). The joint-input miss stays open in
signoff/pending with this record as its latest attempt. A fix that lands
with it must come with a top whose estimate ports are balanced against
sign-off's reference register.

Not run on the new build: a whole sign-off run of the demod or the top, and
the project's flat-timing checks of the whole hierarchy.

Threshold swaps on the routed demod (23 December)
--------------------------------------------------

A repair that keeps the demod's layout, and so its views and the top, can
only change cells in place. The demod alone was timed as
``scripts/flat_timing --top demod`` does, on its sign-off netlist and
parasitics (build/signoff/demod of demod-final-7), with a scratch timer hook
that gave every cell on a joint-model setup path under 10 ps its SLVT twin
(one round, 16 cells: 14 full adders, an inverter and an XOR on the
equalizer's middle-to-late paths), and a second hook that applied the same
16 swaps for the other corners and for the tables:

=================================  ====================  ====================
Demod alone                        demod-final-7         with the 16 swaps
=================================  ====================  ====================
SS setup, joint model              -14.6 ps              +12.1 ps
FF hold, joint model               0.0 ps                -7.0 ps
SS setup, tables                   +12.3 ps              +12.3 ps
FF hold, tables                    +12.7 ps              +12.7 ps
=================================  ====================  ====================

The hold miss lies on the same adder chain, from the constant flop
u_equalizer.real_middle_q[138] into real_late_q[26] (and its imaginary twin
at -6.2 ps): the joint model slows the chain's arcs for setup and hastens
them for hold, so a faster cell trades one for the other. Cells in place
cannot mend a path whose launch flop never toggles, so the fix stays the
RTL's (constant bits wired), which must come with a top built and balanced
on the new demod. The swaps were not applied to any database.

The RTL fix as a change of the routed demod (23 December, scratch)
-------------------------------------------------------------------

A fix that keeps the top's layout needs a demod whose ports time as before.
The RTL change of 61cd0d5 was synthesized again and taken into the routed
demod (demod-final-7's route.odb) by the place-and-route tool's netlist
update, as the ECO slice is built (flow/corr_slice_eco/, with the 196 flops
that the new RTL no longer has left out of their scan chains), in a build
folder of its own:

==========================================  =====================  =====================
Netlist update on the routed demod          with its repair        without repair
==========================================  =====================  =====================
Gates brought in / cells removed            914 / 1,646            914 / 1,599
Register inputs with another signal         1,003 of 45,294        1,003 of 45,294
Setup / hold in the flow after the stage    -1.7 / +1.1 ps         -160.9 / +2.0 ps
Largest change of a port's SS view          39.0 ps (llr_data[4])  not written
==========================================  =====================  =====================

Without repair the new equalizer cones stay 161 ps short even after threshold
swaps on 4,600 cells. With it, the repair also resizes cells on the port paths,
and the demod's SS timing view moves by up to 39.0 ps at llr_data[4] and 10 to
20 ps at stat_freq (median 1.5 ps over 318 pins), so the top would have to be
timed and repaired again on the new views in any case. Nothing of this was
applied to the project's build.

The top's estimate gate on the new demod (23 December, scratch)
----------------------------------------------------------------

To find why the top on the new demod missed at sign-off, the RTL change of
61cd0d5 was applied to a clean clone of 297a35c and every level was built
from it (scratch run eq-top-1), and the top was judged with
``signoff run --only slack,clocks,parasitics`` in a folder of its own. The
build repeats the first attempt exactly and adds the port skew, which that
attempt had not run::

  fail setup/func/SS: -0.005195 ns (at least 0), est_ready to u_estimate_report.read_pointer[2]$_DFF_P_/D; 2 of 11779 endpoints miss, by 0.009897 ns in all
  fail port_skew/func/SS/core_clk: 0.037323 ns (at most 0.033895), u_estimate_report.est_data[53]$_DFF_P_/CLK at 0.5965, mean 0.5591; 65 of 141 port registers over

The top's routed ECO stage (flow/eco.tcl) tells the sequence. Its port
balance found no port register beyond 60% of the bound (mean 593.3 ps at
SS), and its setup repair then stopped at -17.6 ps on the enable of the
estimate report's output gate (u_estimate_report.u_output_gate.u_icg), so the
useful-skew step put a buffer in front of that gate's clock pin. The gate's
registers include the estimate port registers, so the buffer moved them
later together, and after the stage 102 port registers lay beyond 60% of the
bound, the mean having moved to 611.1 ps. Sign-off counts the input budget of
est_ready from that mean, which costs est_ready's capture registers the
5.2 ps.

The enable path itself is short of room on any layout of this top::

  599.3  mean clock arrival of the port registers (reference pin)
  939.3  est_ready, input external delay 340 ps after it
  1076.4 u_icg/ENA, after the input buffer and three gates (137.1 ps)
  1058.9 required: the gate's clock at 1147.1 ps (469.2 ps after the edge),
         less 20 ps uncertainty and 68.2 ps setup of the ICG

The output gate sits high in the clock tree, about 130 ps ahead of the port
registers' mean, and the ICG's setup takes another 68 ps, so of the 338 ps
that the budget leaves, about 120 ps remain for the input buffer, the enable
logic and their wires. In the base top the port registers' mean lies
26 ps later (625.4 ps in its routed stage, which delayed no clock gate); its
enable path was not read. A second scratch run (eq-top-2), in which the useful-skew step
left gates with port registers behind them alone, kept the port balance but
ended the stage with the enable at -17.6 ps in the flow.

A third scratch run (eq-top-3) ran the port balance again after the useful
skew. The routed stage then ended with no port register beyond 60% of the
bound by its own count, and sign-off read setup +10.7 ps and hold +8.6 ps, but
the port skew failed at SS::

  fail port_skew/func/SS/core_clk: 0.047872 ns (at most 0.033895), u_estimate_report.active$_DFFE_PP_/CLK at 0.6074, mean 0.5595; 139 of 141 port registers over

The stage balances the port registers against their own mean (634.5 ps after
the second balance), while sign-off counts from its own mean clock arrival of
core_clk (559.5 ps at SS on that build). A fourth scratch run
(eq-top-4) took the mean of every register in the stage instead and read
591.4 ps for it, 32 ps above sign-off's figure on the same layout, so the
stage's and sign-off's clock arrivals do not agree either; that run ended the
stage at -147.5 ps and was not judged. A fifth scratch run (eq-top-5) took the
mean from the constraints' own helper (mean_clock_arrival at the slow
corner), which read 555.7 ps, close to sign-off's figure, but compared it
with the stage's own arrivals of each register, which on that layout give
591.4 ps for the mean of all registers (eq-top-4): the two measures are not
on one footing, so all 141 port registers of core_clk seemed beyond 60% of
the bound, the stage moved each of them one level up the tree and ended at
-136.4 ps. That run says nothing about the registers' true distance from
the mean. What the runs do show is that the routed stage's port balance
measures arrivals otherwise than sign-off and aims at another mean; the base
top passes sign-off's port skew all the same, and its two means were not
compared. None of these changes was kept.

So the miss at the top does not come from the equalizer: it comes from the
estimate output gate's enable, a path from the est_ready port that the top's
clock tree and synthesis make pass or fail by a few picoseconds, and any
change of the demod's views can move it. A fix of the equalizer lands only
with a top whose estimate output gate has its clock no earlier than the port
registers' leaves, or whose enable is taken from a register (which changes
the estimate link's handshake, doc/interface.rst), and with a port balance in
the routed stage that counts from the mean that sign-off takes. None of
these was carried through. Nothing of these scratch runs was applied to the project's build.

The fix landed (23 December, scratch run eq-top-6)
--------------------------------------------------

Run eq-top-6 built every level from a clean clone of 450f37c with the RTL
change of 61cd0d5 in a build folder of its own, and read the top's routed
stage on the new demod's views. Two causes came out of the layout's own
reports:

- The estimate output gate had become an ICGx6p67DC (ICGx8DC at the routed
  stage) where the base top has an ICGx5. At SS the DC cells need 65.3 ps of
  setup at the enable, the plain ones 39.8 ps. Trying every master on the
  gate of the routed database gave::

    ICGx5_ASAP7_75t_SL         ENA slack   26.1  leaf arrival  735.7
    ICGx8DC_ASAP7_75t_SL       ENA slack    1.8  leaf arrival  723.4

  so the enable's shortfall was the cell, not the tree, and the useful-skew
  step that delayed the gate's clock (and with it the 65 estimate port
  registers) mended the wrong thing.
- Once the gate was left alone, sign-off read -4.3 ps on est_ready to
  u_estimate_report.read_pointer[2], and the routed stage read -3.3 ps on the
  same path: the two timers agree there. The capture registers sat on a leaf
  about 7 ps earlier than the port registers' mean, and sign-off counts the
  input budget from the register nearest the mean (late) against the capture
  (early). est_ready crosses the plain middle channel from the north edge,
  116 um of wire from the port to its input buffer in the band.

The routed stage (flow/eco.tcl, commit 6e4da5b) now does three things
more:

- A clock gate short of the margin at its enable on a DC cell takes the plain
  ICG of the same threshold that moves its registers' clock least, among those
  that take the enable at least half way to the margin.
- A clock gate is not delayed where its port registers would leave 60% of the
  port-skew bound.
- A register that captures an input port short of the margin moves to a
  later leaf of the same clock and the same clock gate, with a register within
  40 um, as long as its clock stays within 60% of the bound from the port
  registers' mean. A clock buffer in front of the register was tried first and
  dropped: the fastest (BUFx4, SLVT) added 28 ps, past the bound.

The stage's log on eq-top-6::

  eco: u_estimate_report.u_output_gate.u_icg from ICGx6p67DC_ASAP7_75t_SL to ICGx5_ASAP7_75t_SL
  eco: u_estimate_report.u_output_gate.u_icg enable at 6.1 ps, its port registers would reach +33.0 ps from the mean, no skew
  eco: u_estimate_report.read_pointer[2]$_DFF_P_ captures an input at -4.4 ps, moved from clknet_leaf_59_core_clk to clknet_leaf_60_core_clk, clock from 600.9 to 611.6 ps against a mean of 594.4 ps, now 7.2 ps
  eco: u_estimate_report.read_pointer[1]$_DFF_P_ captures an input at -3.9 ps, moved from clknet_leaf_59_core_clk to clknet_leaf_60_core_clk, clock from 600.4 to 618.3 ps against a mean of 594.4 ps, now 15.3 ps
  eco: u_estimate_report.read_pointer[3]$_DFF_P_ captures an input at 1.2 ps, moved from clknet_leaf_59_core_clk to clknet_leaf_61_core_clk, clock from 599.9 to 611.1 ps against a mean of 594.4 ps, now 11.2 ps
  eco: core_clk: 141 port registers, mean clock arrival 595.3 ps, bound 33.9 ps
  eco: 0 port registers beyond 60% of the bound

A first version took any nearby leaf of the clock and moved read_pointer to a
leaf behind another clock gate, which would have changed the function; the
leaf must now share the register's clock gate (or the root). That layout
was caught in the stage's log and never judged.

``signoff run --only parasitics,slack,clocks`` on eq-top-6, and the project's
flat-timing checks on the sign-off netlists and parasitics of the three
levels (``--only parasitics`` for the partitions)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=0.6779 setup_slack_ns=0.005833 hold_slack_ns=0.004063   (port_skew_ns=0.016483)
  flat_timing: func SS: setup 5.7 ps, hold 14.8 ps      (joint-input model and tables alike)
  flat_timing: func FF: setup 136.5 ps, hold 3.4 ps

The worst flat setup is the demapper's ripple carry (+5.7 ps, as on the demod
alone, above), and the worst flat hold is sym_valid into the symbol path's
input gate at the top (+3.4 ps). The equalizer's middle-to-late path no
longer binds. ``signoff run --only lock,design,bench,mutants,coverage,rtl,equiv``
passed on demod (mutants 28 of 30: 8 and 23 survive as argued in
tb/README.rst, and sign-off proved mutant 10 equivalent) and on flatfish, and
both proofs of ``make lec-demod`` and ``make lec-flatfish`` ended with exit 0.
The RTL change was then taken in again (c4114f2) with the stage's change,
and the flat-timing row left signoff/pending.

Two follow-ups (24 December)
----------------------------

CI at 90e6861 failed the floorplan check of the top: on the new demod's
views the placer had left one register, u_core_reset.g_port[1].port_reset_q,
in the demod channel, 9 um above the band::

  FAIL floorplan/flatfish/keepout/channels 0 cells in the middle channel, 1 logic cells and 15 repeaters in the demod channel

The top's placement now moves every cell of the demod channel but the
repeaters to the nearest band row, after the global placement and after the
last detailed placement (aedbb7b, runs/top_channels.rst). That one move changed
the clock tree and the routed stage's choices (scratch run eq-top-7), and
sign-off then read hold +0.1 ps at FF on axi_awaddr[8] to
u_axi_slave.write_word[6], where the routed stage had read +5.3 ps. The
routed stage's last hold repair now keeps 10 ps (6063b76). Sign-off
(``--only parasitics,slack,clocks``) and the flat-timing checks on the three
runs:

==========  ===================  ===================  ==========  ======================
Run         Sign-off setup, SS   Sign-off hold, FF    Port skew   Flat setup / hold
==========  ===================  ===================  ==========  ======================
eq-top-6    +5.8 ps              +4.1 ps              16.5 ps     +5.7 / +3.4 ps
eq-top-7    +9.7 ps              +0.1 ps              23.9 ps     not run
eq-top-8    +8.0 ps              +10.0 ps             24.0 ps     +1.6 / +8.9 ps
==========  ===================  ===================  ==========  ======================

The flat figures are the same in both delay models. On eq-top-8 the worst
flat setup path is u_core_reset.g_port[1].port_reset_q, now in the band, to
the llr_valid port (+1.6 ps flat), and the demapper's ripple carry follows at
+5.7 ps. The partitions of eq-top-7 and eq-top-8 are those of eq-top-6 byte
for byte. The whole sign-off runs of 6063b76 are in runs/release.rst.
