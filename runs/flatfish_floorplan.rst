Top level: floorplan to routing
===============================

The top was laid out through the common stages with the settings of
``flow/flatfish/``. The first runs used the top's first synthesis (17,358
cells, the partitions as black boxes) and abstracts taken from the
partitions' layouts of the time, so paths into the partitions were untimed.
The later runs used the partitions' own views (corr_slice 187.92 x 112.32 um,
demod 84.672 x 248.4 um, SS, TT and FF Liberty with clock tree paths) and a
synthesis against them. Every figure below is at SS with the flow's SDC.

Outline
-------

The first outline kept the plan's band of 20 um, which with 17,358 cells in
place of the planned 32,000 left the band at 42% of cells. The floorplan now
derives the band from the width: the partitions and three channels of 12 um
set the width, and a 2:1 die then fixes the height. The demod is taller than
both rows of slices and that band, however, so it sets the height. Nets from
the band to the east channel cannot pass the demod on M7, which runs only
north-south, and the first global route failed on them::

  [WARNING GRT-1285] 118 nets must cross the edge of the area from (0.0, 0.0) to (404.1, 250.8) um, but at these settings the router counts 89 tracks across it, so the route can't finish.
  [ERROR GRT-0116] Global routing finished with congestion.

Four rows (1.08 um) are now kept free above and below the demod, and the LLR
port registers are held in the east channel within 40 um of the middle, next
to the demod's output pins and the LLR ports. The north and south pins stay
within the middle channel's width, on M3 and M5, because the strip between
the die edge and the slices has too few horizontal tracks to bring them into
the channel.

===========================  ==================  ==================
Item                         First outline       Routed
===========================  ==================  ==================
die (um)                     494.100 x 247.050   505.980 x 252.990
band (um)                    407.400 x 20.232    407.160 x 26.184
channels (um)                11.976, 11.976      11.976, 11.976
east channel (um)            11.964              11.988
west strip (um)              10.200              7.368
===========================  ==================  ==================

With a demod of at most 238 um in height, the die would shrink to the plan's
484 x 242 um and the band to about 15 um.

Power grid
----------

With the reserved M7 tracks blocked by a full wire width, pdngen placed the
M7 straps but refused every via onto the partitions' M6 pins::

  [WARNING PDN-0232] The grid "partitions - u_slice0" (Instance) does not contain any shapes or vias.
  [ERROR PDN-0233] Failed to generate full power grid.

The straps sat on the free tracks next to the blockages, at the minimum
spacing of 0.032 um, and pdngen keeps its vias further off a blockage than
that. Straps placed between two free tracks were accepted, which confirmed
the cause. The blockages are now half a wire wide on the track centre, which
still blocks any wire on a reserved track. The routed top has 2,636 reserved
tracks with no shape on any of them.

Scan chains
-----------

The first stitch put ``u_core_reset.u_sync.stage2`` into its chain twice, so
its scan input was tied to its own output. Second stages of synchronizers are
now taken out of the stripes and put in straight behind their first stage.
All 5,651 flops are on the nine chains, chain 8 holds the 429 cfg_clk flops,
and every scan output leaves through an AND with scan_en.

Clock tree
----------

The core_clk tree waits for the partitions' insertion (206 to 253 ps at SS in
their views) and reached 275 to 541 ps, while the cfg_clk tree ended at 147
to 289 ps. Every crossing from cfg_clk to core_clk then missed hold, and hold
repair stopped at its limit::

  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 5245 buffers
  Startpoint: u_config_regs.ref_seed[8]$_DFFE_PP_
  Endpoint: u_config_shadow.active_settings[238]$_DFF_P_
                             -151.9   slack (VIOLATED)

A chain of buffers at the cfg_clk port (``flow/flatfish/clock_balance.tcl``)
now brings the mean cfg_clk register to the mean core_clk register before
hold is repaired: 14 buffers, 580.1 ps against 577.6 ps. The partitions take
no early branch of their own, since the tree balances their pins against
their views.

Results
-------

=====================  ==========  ==========  ==========  ==========
Figure                 Placed      Clock tree  Global      Routed
=====================  ==========  ==========  ==========  ==========
setup WNS (ps)         19.0        -26.4       0.4         14.4
setup TNS (ps)         0.0         -27.4       0.0         0.0
hold WNS (ps)          9.4         4.0         6.5         4.9
cells                  18,823      21,621      23,332      23,332
congestion (edges)                             64
router violations                                          0
=====================  ==========  ==========  ==========  ==========

The paths that missed after the tree were est_ready to the report's output
clock gate, commit_pending to the SOSF store gate and the pilot ramp's
derotator. The routed top meets setup and hold in the flow's own timing
(one corner a session is left to sign-off). The GDS was merged with the
partitions' GDS.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passes 16 of 18 items on the routed top. The
band holds 32.9% of cells against about 60%, because the demod sets the die
height, and 65 logic cells stand in the channel beside the demod. They drive
the demod's west pins, which span 36 um and reach past the band.

Not run
-------

These runs used a copy of the common clock tree step that skips the macros'
early branch when ``macro_clock_source`` is empty and sources
``clock_balance.tcl``, which the common step does not do yet. Sign-off was
run only early (SDC, constraints and taps pass on the placed top). The drop
at the top, flat timing across the levels and DRC of the merged GDS were not
run.
