First synthesis of the partitions
=================================

The first synthesis of each level from its own RTL fixes the partition
outlines and the sizing parameter. Every level was built at DELAY_TAPS = 8
from the SS Liberty of LVT, RVT and SLVT, with every register of the RTL kept
and DFFHQx4, DFFLQx4 and DFFASRHQNx1 barred, because they have no scan twin.
The top was built with the partitions as black boxes.

Results
-------

=============  ======  =========  ===================  ==========  ==========
Level          Cells   Registers  Cell area (um2)      SLVT share  Clock
=============  ======  =========  ===================  ==========  ==========
corr_slice     43,752  6,619      5,851.1              25.4%       met, 6 ps
demod          53,364  7,554      7,167.8              16.7%       missed, 256 ps
flatfish top   17,358  5,567      2,841.2              4.7%        met, 1 ps
=============  ======  =========  ===================  ==========  ==========

Cells and area exclude the macros. The slice holds nine macros
(5,779.0 um2 of Liberty area) and the demod four (2,751.9 um2). The clock
column is the synthesis estimate of the layout at 677.9 ps.

The whole design synthesizes to 4 x 43,752 + 53,364 + 17,358 = 245,730
cells. Placement and repair added 3 to 17% in the first placements (45,000
in the slice and 62,000 in the demod), which gives about 262,000 placed cells
at DELAY_TAPS = 8. Fewer taps only take the count further from 272,000, so
DELAY_TAPS stays at 8.

The demod missed its clock by 256 ps on one path, from the demapper's final
split (``u_demapper.split_final``) through a 21-gate compare and shift into
``u_llr_output.llr_data``. Synthesis then relaxes every other path of the
clock, so this path must be mended in the RTL before the demod's netlist
means much.

Outlines
--------

The outlines keep the plan's rule: the starting utilization counts cells and
macros over the core (60% in the slice, 62% in the demod), and the scan swap
adds 0.0729 um2 a flop (SDFHx1 against DFFHQNx1). The core is 1.08 um inside
the die on every side. Die widths are whole multiples of 0.432 um (sites and
the M4 and M5 pin tracks) and heights of 2.16 um (rows and M4 tracks).

The figures below are those of the RTL at the time of the change to the
outline, a few edits after the first synthesis.

=============================  ==============  ==============
Item                           corr_slice      demod
=============================  ==============  ==============
cell area after synthesis      5,871.5 um2     7,376.5 um2
scan swap                      489.5 um2       550.6 um2
macros (LEF outlines)          5,898.9 um2     2,809.0 um2
core area needed               20,433 um2      17,316 um2
die                            187.92 x 112.32 73.872 x 244.08
core                           185.76 x 110.16 71.712 x 241.92
starting utilization           59.9%           61.9%
=============================  ==============  ==============

The slice height follows from the top. Two slice rows and the band set the
die height, the die is twice as wide as it is high, and the slices, the demod
and three channels of 12 um fill the width:

    2 x W_slice + W_demod + 36 um = 2 x (2 x H_slice + 20 um)

With the areas above this gives a slice about 188 um wide and 112 um high and
a demod about 74 um wide over the full height of 244 um, so the top's die
comes out at about 486 x 244 um. The band is then 19.4 um high. The history
macros need 4 x (2 x 16.72 + 11) = 177.8 um of the slice's core width, which
leaves 8 um between the pairs.

Later corrections
-----------------

The demod's RTL grew after its first synthesis, as stages were added to the
carrier loop, the equalizer and the demapper. Its outline follows the same
rule and is set again whenever the starting utilization leaves 62% by more
than two points.

=========  ==========  ===========  ================  ===========
Cells      Registers   Cell area    Die (um)          Utilization
=========  ==========  ===========  ================  ===========
55,583     7,553       7,376.5 um2  73.872 x 244.08   61.9% (set)
59,108     9,954       8,346.7 um2  82.944 x 239.76   61.9% (set)
63,087     11,396      8,950.8 um2  82.944 x 239.76   65.6%
63,087     11,396      8,950.8 um2  84.672 x 248.40   62.0% (set)
=========  ==========  ===========  ================  ===========

The second row is from a trial synthesis at high effort. With the last
outline the two slices, the demod and three channels of 12 um need
2 x 187.92 + 84.672 + 36 = 496.5 um, so the top's die is about
496.5 x 248.4 um at 2:1, and the demod fills its core height. Two slice rows
then leave a band of about 21.6 um.

