Flat timing across the hierarchy
================================

scripts/flat_timing read the final netlists that sign-off wrote for the top (top-final-3), the slice (slice-final-4, one netlist for all four instances) and the demod (demod-final-5), linked them flat under the top, read each level's extracted SPEF with read_spef -path for every partition instance, and timed the top's SDC in both modes at SS and FF. It took about three minutes on three threads.

=====  ======  ========  ============  ========  ===========
Mode   Corner  Setup     Setup TNS     Hold      Hold TNS
=====  ======  ========  ============  ========  ===========
func   SS      -0.9 ps   -0.9 ps       -0.2 ps   -0.4 ps
func   FF      +117.8    0             -6.1 ps   -19.2 ps
shift  SS      +6448.2   0             +15.0     0
shift  FF      +6702.7   0             +5.7      0
=====  ======  ========  ============  ========  ===========

Against the levels' own sign-off, where the demod held +5.7 ps of hold and the top's slack through the partitions' Liberty views was positive apart from the scan_in path since cut, the flat figures show two things the hierarchical runs cannot:

- Hold inside the demod is about 12 ps worse flat (worst u_demod/u_equalizer.real_middle_q[390] to real_late_q[26], -6.1 ps at FF, five endpoints). The partition's clock arrives through the top's tree, whose last stages differ from the ideal source that the partition was balanced against. The demod needs about 10 ps more hold margin inside, or the top's tree must reach its clock pin with less spread.
- Setup from est_ready to the clock gate of the report's output register misses by 0.9 ps at SS. The port's 340 ps budget leaves little for a path that also ends on a clock gate's early check. Registering est_ready before it gates a clock removes the path.

Both are listed in signoff/pending under flat_timing. The shift mode passes.
