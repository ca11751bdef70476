Layout of the repaired RTL
==========================

The RTL repairs of 24 December (the standard's scrambler Q branch and SOSF with SOSF_INDEX, a history read kept through a core reset, the COMMIT window rule, the demod's drain during input pauses and the ramp's frequency measured over a superframe) change the demod and the top. The slice's RTL is unchanged, and slice-final-5 and the ECO revision's slice are rebuilt byte for byte. Both changed levels were laid out again from synthesis with the flow of the previous base, and two settings were added on the way.

Demod: a seventh level in the clock tree
----------------------------------------

The drain adds about 270 registers (the in-order error queue, the valid tags and the drain counter) and seven clock gates, and the frequency measurement about 260 more. The first layout met timing on its own, but its clock tree took a seventh level (11,686 sinks in leaves of 24), and its timing views gave an insertion of 261 ps against 220 ps at demod-final-8. The top balances its tree against the partitions' insertion, so every top register moved about 40 ps later, while the estimate report's output gate, whose enable comes from est_ready, kept its place high in the tree. With leaves of 40 registers the tree has six levels again, and the demod also comes out smaller.

Top: clock gate enables on long nets
------------------------------------

The tree builder moves a clock gate next to its registers. Five gates of sof_sync, the symbol path and the pilot broadcast landed over 120 um from the small inverters that drive their enables, which sign-off's electrical check read as 20 pins over the 320 ps slew limit::

  fail slew/func/SS: 20 pins over; worst u_sof_sync.u_block_gate.u_icg/ENA 0.3629 ns (at most 0.32)

The top's clock stage now repairs slew once the tree is built (repair_after_tree in flow/flatfish/cts.tcl), before its hold and setup repair. It left no pin over the limit.

Flat timing: two demapper endpoints short of hold
-------------------------------------------------

Flat timing of the whole hierarchy on top-final-15 (``make flat-timing``, the timer's joint-input model) read hold at FF 1.8 ps short on u_demapper.g_points[4].g_group[2].along[2] and 0.1 ps short on g_points[2].g_group[0].along[1], each behind a full adder whose inputs switch together (-12.3 ps on its CON to SN arc), where the demod alone keeps 12.7 ps of hold::

  u_demod/u_demapper.g_multiple[7].g_product.q_product[1]$_DFF_P_/QN   392.7
  u_demod/_107534_/SN (FAx1_ASAP7_75t_SL)                        -12.3   381.7
  u_demod/u_demapper.g_points[4].g_group[2].along[2]$_DFF_P_/D          386.8
                                                                  -1.8   slack (VIOLATED)

A BUFx2 before each of those two D pins in the demod's global-route stage (commit ecf51c7) made both delay models pass on demod-final-10 and top-final-16 (flat setup +0.3 ps, hold 0.0 ps at FF), and the top rebuilt on the demod's slightly changed views signed off timing at +15.3 ps setup and +11.9 ps hold. The demod's whole sign-off run then failed its routing check on one marker, so the cells were taken back (commit 680ad5f)::

  fail rules/Corner_Spacing/M4: 1 in .../signoff/demod/routing/violations.txt: _011796_ and _014753_ at 17.934 75.684 um

Demod: three rows of core margin
--------------------------------

The drain and the frequency measurement left the demod's floorplan at 64.4% of its core (10,268 um2 of cells and 2,809 um2 of macros in 20,318 um2), above the plan's 62% within 2 points. The outline could grow by one step of 0.432 um at most under the die-area goal of 21,160 um2, which gives 64.03%. The core margin was cut from four rows to three (1.08 to 0.81 um on every side) in the same 84.672 x 248.4 um outline, so the core is 20,496 um2 and the start 63.8%. The top's floorplan and feed points are unchanged (``make sources-flatfish`` writes the same file).

demod-final-11 met timing in the flow (setup +5.3 ps, hold +13.2 ps) and in sign-off's timing checks (+12.7 and +11.4 ps). The top laid out around its views (top-final-17) and the flat timing of the hierarchy around both had no negative slack in either delay model, because the new placement moves the demapper endpoints that had missed hold:

======  ===========  ============  ===============  ================
Corner  Joint-input  Joint-input   Tables model     Tables model
        setup        hold          setup            hold
======  ===========  ============  ===============  ================
SS      +4.7 ps      +10.5 ps      +6.6 ps          +24.8 ps
FF      +136.1 ps    +0.5 ps       +136.1 ps        +8.9 ps
======  ===========  ============  ===============  ================

(``make flat-timing`` and ``make flat-timing-tables``, mode func, on the parasitics of ``signoff run --only timing`` for demod-final-11 and top-final-17.)

Demod: one net routed again
---------------------------

The whole sign-off run of demod-final-11 failed its routing check on a single marker, again on M4 beside a macro's pin edge::

  fail rules/Corner_Spacing/M4: 1 in .../signoff/demod/routing/violations.txt: _011925_ and _029902_ at 17.646 201.204 um

_011925_ is rd_out[46] of macro 3, an output that drives nothing and carries only the flow's 72 nm stub, and _029902_ is wd_in[50] of macros 0, 2 and 3. The router ends an M4 wire of wd_in[50] 37 nm east of the stub's corner, which its own check passes and the corner-spacing rule of sign-off's checker does not. The router's check_drc finds nothing there either, while the open checker (``drt::check_drc`` on the DEF) reports the same marker. The route stage now takes a list of macro pins from the level (``reroute_pins`` in flow/demod/route.tcl), destroys their nets' wires after the first detailed route and routes them once more with every other wire in place. wd_in[50] then takes another path, and the open checker finds no M4 marker in the macros' column. demod-final-12 is demod-final-11 with that net routed again, and its flow figures are the same.

Runs
----

=========================================  ==========  =========  =========  =======  ==================================
Run                                        Flow setup  Flow hold  Sign-off   Cells    Note
=========================================  ==========  =========  =========  =======  ==================================
demod, leaves of 24                        +5.7 ps     +12.4 ps               76,070   insertion 261 ps in its SS view
top on it                                  -11.3 ps    +11.5 ps   -11.4 ps   33,054   est_ready to the output gate; 20 slew pins over
top on it, slew repaired after the tree    -15.9 ps    +6.9 ps               31,412   five est_ready endpoints miss
demod-final-9, leaves of 40                +8.3 ps     +12.6 ps              74,456   insertion 227 ps
top-final-15 on it, slew repaired          +9.1 ps     +10.9 ps   +10.8 ps   30,800   hold +11.3 ps, port skew 22.9 ps of 33.9; flat hold -1.8 ps
demod-final-10, two hold cells             +7.2 ps     +12.5 ps              74,458
top-final-16 on it                         +7.0 ps     +6.6 ps    +15.3 ps   27,598   hold +11.9 ps; flat hold 0.0 ps; taken back
demod-final-11, core margin 0.81 um        +5.3 ps     +13.2 ps   +12.7 ps   74,681   starts at 63.8%; one M4 corner marker
top-final-17 on it                         +3.9 ps     +12.0 ps   +3.2 ps    27,124   hold +12.1 ps; flat hold +0.5 ps
demod-final-12, wd_in[50] routed again     +5.3 ps     +13.2 ps   +12.7 ps   74,681   SIGNOFF PASS, 28 checks
=========================================  ==========  =========  =========  =======  ==================================

The sign-off figures come from ``signoff run signoff/flatfish.toml --only parasitics,slack,clocks,electrical`` on each build (setup at SS in mode func, hold at FF). For demod-final-11 and top-final-17 they come from ``--only timing``, and for demod-final-12 from its whole run. The worst setup path of top-final-15 was still est_ready to u_estimate_report.u_output_gate.u_icg/ENA, at +10.8 ps, and the flow's own final report agreed within 2 ps, so the pending row of the flow's setup figure is removed. The layouts in use are demod-final-12 and top-final-17, whose merged GDS takes demod-final-12's. Every level's sign-off, with its figures, is in runs/signoff.csv and runs/release.rst.

Two other demod trees were built and judged on the views' insertion alone, and no top was laid out on them: leaves of 30 (seven levels again, 266 ps) and a cluster diameter of 60 with leaves of 24 (seven levels, 239 ps).
