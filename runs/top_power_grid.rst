Top power grid and the routed ECO
=================================

The top's first whole sign-off run failed static IR drop with 5.27% on VDD
and 6.24% on VSS against 1.5%, both in u_slice1. The top fed its partitions
through one pair of minimum-width M7 straps in every twelfth group of three
tracks. A strap fits only between two reserved tracks, and at 12.5 ohm/um a
32 nm M7 wire carries the slices' current poorly between the SoC's M8 feed
points, which stand 20 um apart along each strap.

Runs
----

Each variant was taken to global route from the same partitions (slice and
demod views of this session) and judged there. Cells count every instance
of the top, partitions excepted.

=====  =====================================  ========  ==============  ============  =========  ======
Run    Grid                                   CTS WNS   CTS latency     Hold buffers  groute     cells
                                                        (skew)          at groute     WNS
=====  =====================================  ========  ==============  ============  =========  ======
A      a pair in every 12th group             +12.3 ps  269-539 (27)    5,331         -4.2 ps    27,649
B      a pair in every 2nd group              -16.8 ps  349-662 (69)    6,265         -22.2 ps   30,801
D      as B, none in the channels             -5.8 ps   294-602 (62)    5,920         -17.9 ps   28,926
=====  =====================================  ========  ==============  ============  =========  ======

The dense grid makes the core_clk tree deeper and later (17 levels against
14) and leaves the clock gates' enables short of time, although the band
keeps its horizontal layers. Taking the straps out of the channels, where
the clock trunks and the estimate and AXI links run north and south, won
back half of that. Variant D is the committed grid (flow/flatfish/pdn.tcl
and pdn_trim.tcl).

The drop analysis of sign-off (``--only ir``) on the final database of
variant B gave 1.17% on VDD, at a clock buffer in the strip east of the
demod (494.2, 86.1); the VSS analysis did not finish before that run was
stopped. The whole run on the committed layout gives the figures of both
rails (runs/signoff_second.rst).

A second repair_design after hold repair at global route, which the slice
needed for one hold buffer's slew, put 3,119 buffers on 2,927 nets of the
top and cost over 100 ps of setup (-143.4 ps at the final stage). It is
now kept to the partitions (``repair_after_hold``).

Routed ECO
----------

Variant D ended detailed routing at -7.1 ps, on the paths from the frame
timer's frame_end and period_end registers to the config shadow's active
settings, whose D pins carry up to four hold buffers. A scripted eco stage
(flow/eco.tcl, for the levels in ECO_LEVELS) extracts the routed database,
repairs setup with a 10 ps margin and hold with the usual 5 ps, removes
the wires of every net on a new, moved or resized cell and routes them
again::

  Found 7 endpoints with setup violations.   -7.082 ps -> +10.092 ps, 11 cells resized
  Found 1 endpoints with hold violations.    919 hold buffers, 135 cells resized
  eco: 2054 nets to route again

The final stage then read +8.2 ps setup and +7.5 ps hold, with 0 router
violations, at 27,377 cells (run top-final-4).

Not done
--------

The cause of the deeper clock tree under the dense grid was not found in
the tree builder's log. The hold repair at global route adds about 5,000
buffers in every variant, mostly on scan shift paths between flops of
gated and ungated branches; they were not reduced.
