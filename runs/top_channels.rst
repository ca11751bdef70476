Plain channels at the top
=========================

In top-final-11 the floorplan check counted 46 logic cells in the channels
between partitions. A map of the final DEF placed all of them in channel 1
(the middle channel), north of the band: 20 cells of u_axi_slave, 20
unnamed gates of its read and write logic and the two stages of
u_cfg_reset's synchronizer, next to the north AXI ports. The demod's west
pins were not the cause. They span 18 um (117.6 to 135.5 um at the top),
inside the band's 113.4 to 139.6 um. The channels also held 430 buffers and
inverters, among them the clock roots under the north clock ports and the
cfg_clk balance chain. Both channels had soft blockages only, which the
global placer may fill where it finds no room.

Layouts
-------

Each variant was built from the same synthesis and partition views in a
separate build folder and judged at the tree and global route, and the
kept one through the routed ECO stage.

=======  ==========================================  ================  ===========  ==========
Variant  Channels                                    core_clk latency  groute WNS   eco WNS /
                                                     (tree depth)                   hold
=======  ==========================================  ================  ===========  ==========
11       soft blockages in both (top-final-11)       355-617 (7-15)    +0.4 ps      +10.2 / +9.0
A        hard in both, rows and taps removed         845-1134 (13-28)  -220.7 ps    not run
B        hard in channel 1, rows removed; soft in 2  364-642 (6-13)    -27.1 ps     +7.1 / +8.0
C        as B, with a 2.16 um port strip left open   202-494 (4-13)    -43.1 ps     not run
D        as B, channel 2 hard but 2.16 um at ends    346-608 (7-16)    -74.7 ps     -38.5 / +5.9
=======  ==========================================  ================  ===========  ==========

Variant A left the tree builder no place for the buffers that take the
clock from the band round the demod to the LLR port registers in channel 3.
The core tree grew to 28 levels, the cfg_clk balance chain ran out at 16
buffers (707 ps against 1,181 ps), and the worst path became a cfg_clk
capture from u_history_read.hist_data_q[21] to u_axi_slave.axi_rdata[21].
In variants C and D the worst path was est_ready to u_estimate_report,
whose capture registers the tree clocked early; the tree changed more than
the wires. Variant B keeps the estimate path within reach of the routed ECO:

::

  eco: stage eco setup_wns 7.1 setup_tns 0.0 hold_wns 8.0 cells 27367

Channel 1 is now plain: flow/flatfish/macros.tcl puts hard blockages over
it, flow/flatfish/pdn.tcl removes its rows and their taps before the grid,
and flow/flatfish/clock_balance.tcl starts the cfg_clk balance chain in the
band's top row below the port. Channel 2 keeps its soft blockages and holds
16 buffers (3 of them the clock's) of the nets that pass the demod, and no
logic.

Check
-----

scripts/check_floorplan.tcl now requires a hard blockage over channel 1
outside the band, no cell but taps and fill in channel 1, and no logic in
channel 2. The band item holds the band to the size that the outline gives
(plan, Top level) and its utilization to at most 60%. On top-final-11 the
check fails as it must::

  FAIL keepout/blockage  hard placement blockages over the middle channel outside the band; not covered: ...
  FAIL keepout/channels  351 cells in the middle channel (_18698_ _18699_ _18700_ _18701_), 0 logic cells and 16 repeaters in the demod channel

and on variant B it passes, 20 of 20 items::

  PASS keepout/blockage  hard placement blockages over the middle channel outside the band
  PASS keepout/channels  0 cells in the middle channel, 0 logic cells and 16 repeaters in the demod channel
  PASS band/size         band 407.160 x 26.184 um, derived from the outline 407.160 x 26.190 um
  PASS utilization/band  top cells of 3451 um2 are 32.4% of the band's 10661 um2, at most 60%

Logic left in the demod channel (24 December)
---------------------------------------------

Channel 2's soft blockages keep the global placer's cells out only where it
finds room elsewhere. On the demod with the equalizer's constant bits wired
(c4114f2), the top's placement left one register,
u_core_reset.g_port[1].port_reset_q, in the channel 9 um above the band,
beside the demod's west pins, and CI's floorplan check failed at 90e6861::

  FAIL floorplan/flatfish/keepout/channels 0 cells in the middle channel, 1 logic cells and 15 repeaters in the demod channel ({u_core_reset.g_port\[1\].port_reset_q$_DFF_P_})

After the global placement the register was not yet in the channel; the
detailed placement put it there. flow/flatfish/place.tcl now has the placement
move every cell of the channel but the repeaters to the nearest band row at
the same x, after the global placement and again after the last detailed
placement, which is then run once more (flow/place.tcl). On scratch build
eq-top-7 it moved that register, and the check reads::

  PASS keepout/channels       0 cells in the middle channel, 0 logic cells and 15 repeaters in the demod channel

Open
----

Channel 2 is not plain in the strict sense: the repeaters of the nets to
channel 3 stand in it. Variant A shows that the tree cannot do without them
in this floorplan; moving the LLR port registers or the demod's outputs
would change the east-edge timing and was not tried.
