Flat timing across the hierarchy
================================

scripts/flat_timing reads the final netlists that sign-off wrote for the top, the slice (one netlist for all four instances) and the demod, links them flat under the top, reads each level's extracted SPEF with read_spef -path for every partition instance, and times the top's SDC in both modes at SS and FF.

Sixth run
---------

On scratch build eq-top-8 (commit 6063b76, with the demod channel cleared and
the routed stage's hold margin at 10 ps; runs/equalizer_constant_flops.rst),
both models give the same figures again:

=====  ======  ======================  ======================
Mode   Corner  Joint inputs            Each input on its own
               (setup / hold)          (setup / hold)
=====  ======  ======================  ======================
func   SS      +1.6 / +20.4 ps         +1.6 / +20.4 ps
func   FF      +132.3 / +8.9 ps        +132.3 / +8.9 ps
shift  SS      +6326.4 / +20.4 ps      +6326.4 / +20.4 ps
shift  FF      +6620.8 / +8.9 ps       +6620.8 / +8.9 ps
=====  ======  ======================  ======================

The worst setup path runs from u_core_reset.g_port[1].port_reset_q, which the
placement now keeps out of the demod channel, to the llr_valid port; the
demapper's ripple carry follows at +5.7 ps.

Fifth run
---------

On the sign-off netlists and parasitics of the scratch build eq-top-6
(``signoff run --only parasitics`` for the slice and the demod, and
``--only parasitics,slack,clocks`` for the top), with the equalizer's
constant bits wired (runs/equalizer_constant_flops.rst):

=====  ======  ======================  ======================
Mode   Corner  Joint inputs            Each input on its own
               (setup / hold)          (setup / hold)
=====  ======  ======================  ======================
func   SS      +5.7 / +14.8 ps         +5.7 / +14.8 ps
func   FF      +136.5 / +3.4 ps        +136.5 / +3.4 ps
shift  SS      +6476.2 / +14.8 ps      +6476.2 / +14.8 ps
shift  FF      +6688.2 / +3.4 ps       +6688.2 / +3.4 ps
=====  ======  ======================  ======================

Both models now agree at every mode and corner. The worst setup is the
demapper's ripple carry inside the demod (+5.7 ps), and the worst hold is
sym_valid into the top's symbol-path input gate (+3.4 ps at FF). The row
flat_timing/func/SS/setup has left signoff/pending. The whole sign-off runs
of the commit that took the change in (runs/release.rst) give the figures
that the README quotes.

Fourth run
----------

On the sign-off databases of top-final-11, slice-final-5 and demod-final-7,
built at commit a85e3a8 (``make flat-timing`` and ``make
flat-timing-tables``, each about two minutes):

=====  ======  ======================  ======================
Mode   Corner  Joint inputs            Each input on its own
               (setup / hold)          (setup / hold)
=====  ======  ======================  ======================
func   SS      -14.6 / +10.2 ps        +12.3 / +21.2 ps
func   FF      +142.6 / 0.0 ps         +142.9 / +8.9 ps
shift  SS      +6365.6 / +21.2 ps      +6365.6 / +21.2 ps
shift  FF      +6653.5 / +8.9 ps       +6653.5 / +8.9 ps
=====  ======  ======================  ======================

With each input on its own, as sign-off times, flat timing passes in every
mode and corner: setup +12.3 ps at SS and hold +8.9 ps at FF, against
sign-off's +12.4 / +12.6 ps in the demod and the top's own figures.

In the place-and-route timer's joint-input model the demod of demod-final-7
misses setup by 14.6 ps at SS, from u_demod/u_equalizer.real_middle_q[110]
through four full adders (sum arcs of 117 to 135 ps) into
real_late_q[26]$_DFF_P_, behind the equalizer's second clock gate; FF hold
reads 0.0 ps at u_demapper.g_points[4].g_group[2].along[2]. The demod
alone, its own netlist and sign-off SPEF under its own SDC in the same
model (``scripts/flat_timing --top demod``), reads the same -14.6 ps at the
same endpoint and 0.0 ps hold, so the hierarchy adds nothing. The row
flat_timing/func/SS/setup stands in signoff/pending with this cause; the
hold rows of the third run are closed by this layout, whose hold is not
negative in either model.

Third run
---------

On the sign-off databases of top-final-8, slice-final-5 and demod-final-6
(``make flat-timing`` and ``make flat-timing-tables``). The second make
target sources tools/timer_tables.tcl, which has the timer time each input
of a gate on its own, as the Liberty tables and sign-off do; the first keeps
the place-and-route timer's own model, in which inputs of one gate that
carry one signal switch together.

=====  ======  ======================  ======================
Mode   Corner  Joint inputs            Each input on its own
               (setup / hold)          (setup / hold)
=====  ======  ======================  ======================
func   SS      +1.6 / -0.5 ps          +14.7 / +18.1 ps
func   FF      +140.0 / -5.9 ps        +140.2 / +7.8 ps
shift  SS      +6386.6 / +18.1 ps      +6386.6 / +18.1 ps
shift  FF      +6668.1 / +7.8 ps       +6668.1 / +7.8 ps
=====  ======  ======================  ======================

The hold misses of the second run come from that model, not from the
hierarchy. On the worst path the launch register's QN drives the carry
input CI of a full adder (_082173_), whose carry-out CON drives CI of the
next adder (_096035_), whose SN reaches the capture register through an
inverter. The model takes CI to CON as switching together with the adder's
other inputs and gives 3.0 ps with a 6.9 ps slew, where the tables give
11.1 ps and 20.6 ps; the sharper slew then gives the next adder's CI to SN
arc -12.3 ps against +8.1 ps. The demod alone, timed by the same model on
its own sign-off parasitics (its netlist and SPEF, its SDC at FF), reads
the same -5.9 ps at that endpoint, and +20.4 ps with each input on its
own; sign-off gives the demod +12.2 ps. The clock paths are the same flat
and alone: after the common-path credit, the capture branch is 14.1 ps
later than the launch branch in both.

The rows flat_timing/func/FF/hold and flat_timing/func/SS/hold stay in
signoff/pending with this cause. Sign-off times by the tables, and flat
timing by the tables passes in every mode and corner.

Second run
----------

On the sign-off databases of top-final-6, slice-final-5 and demod-final-6 (``make flat-timing``):

=====  ======  ========  ============  ========  ===========
Mode   Corner  Setup     Setup TNS     Hold      Hold TNS
=====  ======  ========  ============  ========  ===========
func   SS      +1.6 ps   0             -0.5 ps   -0.5 ps
func   FF      +127.8    0             -5.9 ps   -11.9 ps
shift  SS      +6404.5   0             +23.6     0
shift  FF      +6675.0   0             +8.7      0
=====  ======  ========  ============  ========  ===========

The setup miss from est_ready to the report's output clock gate is gone: the ECO stage puts clock gates that are short of setup on SLVT cells. Hold inside the demod still misses flat. The worst path runs from u_demod/u_demapper.g_multiple[7].g_product.q_product[1] through a full adder whose sum arc has a negative delay at FF (-12.2 ps) into g_points[4].g_group[2].along[2], which sits behind another stage's clock gate; after the common-path credit of 36.5 ps the two branches still differ by 14 ps. The equalizer gives two more endpoints (-4.4 and -1.6 ps). The demod alone holds +12.2 ps at sign-off, and the flow's own timing reads +20.0 ps at that endpoint, so the demod's 16 ps hold margin (up from 5 ps) did not carry over to the flat view. The difference was not traced further; the extraction of sign-off and of the flow differ, and the full adder's negative arc depends on the slews that each gives. The rows stay in signoff/pending under flat_timing.

First run
---------

On top-final-3, slice-final-4 and demod-final-5, in about three minutes on three threads:

=====  ======  ========  ============  ========  ===========
Mode   Corner  Setup     Setup TNS     Hold      Hold TNS
=====  ======  ========  ============  ========  ===========
func   SS      -0.9 ps   -0.9 ps       -0.2 ps   -0.4 ps
func   FF      +117.8    0             -6.1 ps   -19.2 ps
shift  SS      +6448.2   0             +15.0     0
shift  FF      +6702.7   0             +5.7      0
=====  ======  ========  ============  ========  ===========

Hold inside the demod was about 12 ps worse flat than alone (u_demod/u_equalizer.real_middle_q[390] to real_late_q[26], -6.1 ps at FF, five endpoints), and setup from est_ready to the clock gate of the report's output register missed by 0.9 ps at SS.
