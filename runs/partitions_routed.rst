Partitions routed to GDS
========================

Runs slice-final-4 and demod-final-5 took both partitions from their RTL
through every stage of the flow to a merged GDS, with abstract and timing
views for the top. Each stage's slack below is at SS and FF together, with
the SDC's 5% derates and uncertainty, scan flops and clock gates in. From the
clock tree on the clocks are propagated, and the route and final figures use
extracted parasitics.

======================  ==============  ==============
Stage figure            corr_slice      demod
======================  ==============  ==============
placed setup WNS        +19.6 ps        +17.1 ps
tree setup WNS / hold   +12.9 / +5.2    +11.5 / +4.6
global route overflow   1               1
routed setup WNS        +32.3 ps        +10.4 ps
routed hold WNS         +3.6 ps         +5.7 ps
router violations       0               0
placed cells            47,481          70,932
cell area               6,863.9 um2     10,579.0 um2
SLVT share              17.6%           19.4%
view insertion, SS      197 to 242 ps   243 to 289 ps
view insertion, FF      126 to 150 ps   147 to 171 ps
macro clock lead        14 to 52 ps     51 to 56 ps
======================  ==============  ==============

Hold counts 5 ps of margin everywhere and 20 ps on the partition inputs. The
global route overflow is the count after the repair's incremental route, and
the detailed router cleared it.

Equivalence
-----------

Both final netlists are equivalent to their RTL, in two proofs that each
passed (``make lec-LEVEL``). The tools folder's README holds the verdict
lines. The first proof compares the RTL with the synthesized netlist. It pairs
registers by function, because synthesis names some registers after a wire
that copies them. The second compares that netlist with the final one,
register by register, with the chains held by scan_en at 0. Its control rule
is off, because the chains add readers to registers that drive clock gate
enables, so glitches on gated clocks are not judged there.

Not run or unchecked
--------------------

- Sign-off's slack, clocks and electrical checks passed on the slice of run
  slice-final-3 (setup slack 20.7 ps, hold slack 7.9 ps, over both modes and
  every corner). They have not run on the demod or on these final layouts,
  and IR drop, power, LVS and antennas are unchecked on both.
- Sign-off's drc and parasitics checks ran on these layouts. Parasitics pass
  on both. DRC passes on the demod in the 45 windows that it sampled, and
  fails on the slice with 100 M4 width and spacing markers at the history
  macros' pins (see Macro pins on the routing tracks), which is open.
- The fake SRAMs have no GDS in the kit. The merged GDS keeps their LEF pins
  and outline.
- The fast RVT Liberty groups the arcs of four XOR and XNOR cells otherwise
  than the slow one, so the flow, which loads both corners in one session,
  drops those arcs at FF. Sign-off times each corner alone.
- Every timing figure that passes a macro rests on its typical view with the
  10% derate and is an estimate.
- The sum macro is clocked only 15 ps ahead of the slice's registers, against
  the plan's 50 ps, because it lies far from the branch driver at the centre
  of the history row.
- The demod's carrier loop is placed by the placer alone, without a region
  that holds it in the middle. Its paths meet timing as placed.
