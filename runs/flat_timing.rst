Flat timing across the hierarchy
================================

scripts/flat_timing reads the final netlists that sign-off wrote for the top, the slice (one netlist for all four instances) and the demod, links them flat under the top, reads each level's extracted SPEF with read_spef -path for every partition instance, and times the top's SDC in both modes at SS and FF.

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
