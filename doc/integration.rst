Integration notes
=================

Flatfish-DEMOD is delivered to the SoC as one hard block of 505.98 x 252.99 um in ASAP7. It holds four copies of the correlator slice and the demodulator partition, routes M1 to M7, and leaves every third M7 track free for the SoC's host buses. Its ports, registers and reset behaviour are given in the interface description, and its floorplan and clocking in the plan.

The block is placed in R0, with its origin where its reserved M7 tracks meet the SoC's host-bus tracks. An MX placement keeps the track pattern but swaps the north and south ports. MY and R180 placements move the reserved tracks off the pattern, because the width less 32 nm is not a multiple of 0.192 um.

Ports
-----

Positions are pin centres in um from the block's south-west corner, as placed in the final layout. The outside share is the part of the clock period that the SoC may use, counted from the mean clock arrival at the block's registers. The minimum delay is 0 in both directions for every port.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 10 18 12

   * - Edge
     - Ports
     - Window
     - Layers
     - Outside share
     - Clock
   * - west
     - sym_valid, sym_i, sym_q
     - y 118.524 to 121.788
     - M4
     - 280 ps in
     - core_clk
   * - east
     - llr_valid, llr_data, llr_bits, llr_sof, llr_credit
     - y 107.772 to 123.516
     - M4
     - 300 ps each way
     - core_clk
   * - north
     - core_clk, cfg_clk
     - x 202.380, 203.340
     - M5
     -
     -
   * - north
     - core_rst_n, cfg_rst_n
     - x 207.117, 199.701
     - M3
     - asynchronous
     -
   * - north
     - est_valid, est_data, est_last, est_ready
     - x 196.893 to 203.589
     - M3, M5
     - 340 ps each way
     - core_clk
   * - north
     - axi_aw, axi_w, axi_b, axi_ar and axi_r channels
     - x 198.981 to 207.837
     - M3, M5
     - 600 ps each way
     - cfg_clk
   * - south
     - scan_en, scan_in, scan_out
     - x 196.893 to 207.837
     - M3, M5
     - see Scan chains
     - core_clk, cfg_clk

The north and south windows lie over the channel between the slice columns. The two clock pins are 0.4 um long and centred on the north edge, so they reach 0.2 um beyond the outline, and the abstract's obstructions on M1 to M6 follow them to y = 253.19.

The block is timed with each input driven by a BUFx2_ASAP7_75t_R and every output loaded with 10 fF. A weaker driver or a larger load must be timed again by the SoC.

Clocks
------

The SoC delivers core_clk at 677.9 ps and cfg_clk at 1355.8 ps from one source, with cfg_clk divided by two outside the block and every cfg_clk rising edge aligned to a core_clk rising edge at the ports. The block times the two clocks as synchronous, each from its own port, so the skew and jitter between the ports are covered only by the specification's clock uncertainty (8 ps for hold, 20 ps for setup). The SoC must keep the skew between the two ports within that. In shift mode the tester drives both clocks at 10 ns with the same edge relation.

The block's own trees add the insertion below, at SS without derates (runs/clock_tree.rst, run top-final-11). The hand-off timing views carry this insertion in their arcs.

.. list-table::
   :header-rows: 1
   :widths: 16 24 34 14

   * - Clock
     - Sinks
     - Latency min, mean, max (ps)
     - Skew (ps)
   * - core_clk
     - 5,222 top registers
     - 572.9, 587.9, 604.2
     - 31.3
   * - cfg_clk
     - 429 top registers
     - 592.0, 601.8, 605.2
     - 13.2
   * - core_clk
     - 5 partition clock pins
     - 327.8, 337.7, 341.0
     - 13.2

Because the port budgets count from the mean arrival at the block's registers, the SoC balances the registers that talk to the block against that arrival and not against the clock port.

Resets
------

core_rst_n and cfg_rst_n are active low, may be asserted and released asynchronously, and each passes a two-stage synchronizer of its own clock inside the block. Each must stay low for at least four cycles of its own clock, and that clock must run while the reset is low. The logic enters reset at the fourth rising edge after the input falls and leaves it at the fourth rising edge after the input rises (interface description, Clocks and resets). The reset inputs reach only the first synchronizer stage, so their paths are bounded by one core_clk period and take no hold check.

Either reset may be asserted alone, with the effects listed in the interface description (Reset behaviour). The LDPC decoder must reset its credit state from core_rst_n, together with the block's core. A decoder reset alone discards words whose credits then never return, so the link runs short of credits until the next core reset. A core reset alone restores the block's 64 credits while the decoder still holds words, and the credits it returns for them are ignored and set STICKY.CREDIT_ERROR.

Credit rule
-----------

The credit count and its edge cases are given in the interface description (LLR output). The decoder must meet these rules:

* its input buffer holds at least 64 LLR words, the count that the block starts with
* it returns one credit for each word it frees, on llr_credit, and no more credits than words it has received
* it takes words on average as fast as data symbols arrive

With the default format, 592,044 of the 612,540 symbols of a superframe are data symbols, so at one symbol a cycle the decoder takes a word on 96.7% of the cycles on average. The link runs at one word a cycle only while the decoder returns each credit within the turnaround that the interface description gives (LLR latency). A slower decoder stalls the link, and the symbol buffer absorbs the stall until 2,048 data symbols are waiting. It then discards symbols as the interface description states (Shared resources). The block drives no llr_valid before sync has locked, which takes at least 270 symbols after the core leaves reset.

Scan chains
-----------

The block has nine scan chains from scan_in[c] to scan_out[c], and each runs through the partitions' own chains in series. The SoC holds scan_en at 0 in function mode, and every scan_out is then held at 0 by an AND with scan_en. The scan flops have only an inverted output, so the data inverts at each flop, and a chain's polarity follows from its count of flops and inverters.

.. list-table::
   :header-rows: 1
   :widths: 10 14 52 12

   * - Chain
     - Clock
     - Segments in order
     - Flops
   * - 0, 2
     - core_clk
     - u_slice0 chain c, u_slice2 chain c, then top registers
     - 4,663, 4,662
   * - 4, 6
     - core_clk
     - u_slice1 chain c - 4, u_slice3 chain c - 4, then top registers
     - 4,663, 4,662
   * - 1, 3
     - core_clk
     - u_slice0 chain c, u_slice2 chain c, u_demod chain (c - 1) / 2
     - 6,207 each
   * - 5, 7
     - core_clk
     - u_slice1 chain c - 4, u_slice3 chain c - 4, u_demod chain (c - 1) / 2
     - 6,207 each
   * - 8
     - cfg_clk
     - top cfg_clk registers
     - 429

The counts are those of scripts/scan_shift_check, 43,907 flops in all, and the chains shift at 10 ns. In shift mode scan_en has an input delay of 10% of the period and scan_in and scan_out have 30%, counted from the mean arrival of the chain's clock. In function mode scan_in reaches no register, and its setup paths are false paths with hold still timed.

M7 reservation
--------------

The reserved tracks are every third track of the platform's M7 grid (offset 16 nm, pitch 64 nm), at x = 0.016 + 0.192 j um from the block's origin for j = 0 to 2635. Each is blocked over the block's whole height, and the block keeps them free of wires, vias, pins and straps. The other two tracks of each group of three carry the block's signals and power straps.

* The SoC's wires on the reserved tracks must be 32 nm wide. The technology LEF requires 0.072 um of spacing beside any wider wire, which the block's wires on the neighbouring tracks do not keep.
* The hand-off LEF obstructs M7 only on the block's 5,270 tracks, each as a 32-nm strip over the block's height, so the SoC's router sees the reserved tracks open with the plain spacing to their neighbours.
* The block's parasitics are extracted with the reserved tracks empty, so coupling between the host buses and the block's M7 wires is in neither the block's timing nor its sign-off. The SoC must time it, and check its host-bus wires and vias against the block's M7 in the merged layout.

Power feed points
-----------------

The SoC feeds VDD and VSS from horizontal M8 straps over the whole block, each net at a pitch of 20 um. The block is signed off with VDD straps at y = 10 + 20 n um for n = 0 to 12 and VSS straps at y = 20 + 20 n um for n = 0 to 11, and the SoC must place its straps there or have the block's drop checked again. The block offers its supply on 32-nm M7 straps on the two free tracks of every second gap between reserved tracks, 0.384 um apart, except in the channel between the slices and the demod, which keeps one pair. signoff/flatfish_sources.toml lists the straps' positions, written from the floorplan by flow/flatfish/power_sources.tcl. Sign-off takes a source point at each crossing of an M8 strap with an M7 strap of the same net, 1,282 points a row, which is 16,666 points for VDD (x 1.296 to 504.720) and 15,384 for VSS (x 1.232 to 504.656). The SoC must land a V7 cut at each crossing.

The currents below are those of the top's drop analysis in the whole sign-off run on top-final-11 (build/signoff/flatfish/ir, signoff 1.6d), summed from the segment currents in ir/VDD.current.csv and ir/VSS.current.csv at each source point. They add up to 16.40 mA a net, the top's own 10.33 mW at 0.63 V.

.. list-table::
   :header-rows: 1
   :widths: 12 20 22 12 20 22

   * - VDD row y (um)
     - Row current (mA)
     - Largest point (uA)
     - VSS row y (um)
     - Row current (mA)
     - Largest point (uA)
   * - 10
     - 0.025
     - 1.1
     - 20
     - 0.041
     - 5.0
   * - 30
     - 0.031
     - 1.8
     - 40
     - 0.024
     - 0.6
   * - 50
     - 0.034
     - 1.0
     - 60
     - 0.030
     - 0.7
   * - 70
     - 0.054
     - 0.9
     - 80
     - 0.109
     - 3.4
   * - 90
     - 0.141
     - 6.1
     - 100
     - 0.528
     - 3.2
   * - 110
     - 4.170
     - 14.7
     - 120
     - 10.474
     - 36.4
   * - 130
     - 10.590
     - 33.5
     - 140
     - 4.804
     - 14.4
   * - 150
     - 0.886
     - 4.9
     - 160
     - 0.059
     - 11.4
   * - 170
     - 0.082
     - 16.4
     - 180
     - 0.054
     - 11.2
   * - 190
     - 0.071
     - 5.9
     - 200
     - 0.025
     - 1.2
   * - 210
     - 0.041
     - 0.9
     - 220
     - 0.032
     - 2.4
   * - 230
     - 0.076
     - 2.6
     - 240
     - 0.222
     - 14.1
   * - 250
     - 0.201
     - 14.0
     -
     -
     -

The top's own cells sit in the band and channels, so the rows at y = 110 to 140 carry most of it. That run had no partition run in place, so it drew no partition current (u_slice0 to u_slice3 and u_demod at 0 W). With the partitions' runs in place the analysis draws each partition's current at one node at its centre, which does not describe the feed (signoff/pending, ``flatfish:ir:drop/*``), so the SoC must add each partition's current from its own sign-off run, which enters through the M7 straps over the partition: 119.9 mA for each slice (75.52 mW) and 102.7 mA for the demod (64.69 mW). The block then draws 598.6 mA a net in the sign-off workload. A V7 cut has 8.2 ohm in the platform's RC figures, so the largest point of the top's analysis drops 0.3 mV in its cut. That drop, and the drop in the SoC's M8 and above, lie outside the block's budget.

IR drop
-------

The specification's static drop of 2.5% a rail at 0.63 V is shared between the levels, because their drops add (plan, Power grid and IR drop). Each figure is the worst of the level's whole sign-off run, except the last row, which is the project's own check of the top's grid at the partitions' supply pins.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Level
     - Share
     - Worst drop
     - Run
   * - corr_slice, fed at its M6 pins
     - 1.0%
     - 0.75%
     - slice-final-5
   * - demod, fed at its M6 pins
     - 1.0%
     - 0.93%
     - demod-final-8
   * - flatfish, at its cells
     - 1.5%
     - 0.45% VSS, 0.44% VDD
     - top-final-11
   * - flatfish, at the partitions' pins
     - 1.5%
     - 0.776% VSS
     - scripts/partition_drop.py on top-final-14 (also top-final-11)

Hand-off views
--------------

``make handoff`` writes every level's views into build/handoff/LEVEL/, and ``make handoff-LEVEL`` one level's. Each file is named after the level's cell.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - File
     - corr_slice, demod
     - flatfish
   * - LEVEL.gds
     - the routed partition
     - the top merged with its partitions
   * - LEVEL.lef
     - outline, signal pins on M4 to M6, obstructions on M1 to M6, power pins on the M6 straps
     - outline, ports on M3, M4 and M5, obstructions on M1 to M6 and on the block's M7 tracks, power pins on the M7 straps
   * - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - timing model at each corner
     - timing model at each corner
   * - LEVEL.v
     - final netlist
     - final netlist, with the partitions as cells
   * - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - sign-off's parasitics at each corner
     - sign-off's parasitics at each corner
   * - LEVEL_MODE_CORNER.sdc
     - func and shift modes, SS, TT and FF
     - func and shift modes, SS, TT and FF

The partitions' LEF and Liberty are copies of the views that the top is built with (build/LEVEL/views/), and the top's are written the same way. Each Liberty view is written in a session with one corner loaded, from constraints without the set_driving_cell lines (constraints/LEVEL_views.sdc, constraints/views/flatfish.sdc). With several corners loaded, all views would get the slow clock-to-output, and a driving cell on the clock port adds its delay to all arcs, so either would hide hold misses at the top. The slice's views serve all four copies.

The parasitics are those of sign-off's own extraction when the level's sign-off run read the same final DEF, and otherwise an extraction with the platform's RC rules. ASAP7 has one set of rules, so the three corner files are the same extraction.

The constraints stand alone. Each is written from the final database in a session of its own mode and corner, with the corner's parasitics, after the mode's committed SDC has been read as sign-off reads it, with its port helper. The port delays then name the register nearest the mean clock arrival at that corner as their reference pin, and the file reads no other file. scripts/handoff_sdc_check refuses a hand-off SDC with a line that sources a file or names the sign-off installation, and ``make check-handoff-sdc-cases`` shows it refusing the committed constraints. Timed with the sign-off's database, libraries and parasitics, the hand-off constraints give the sign-off's hold slack at every level, mode and corner, and setup slack within 1.7 ps of it, except at the top at SS (8.6 ps against 13.1 ps in function mode, 6,431.9 ps against 6,427.4 ps in shift mode). There the layout tool's timer takes another register than sign-off's as the reference of the port delays.

Top assembly
------------

The top is assembled in this order:

#. The partitions' LEF and timing views are read.
#. The die is floorplanned and the five instances are placed at the plan's positions and orientations (plan, Top level), with slice_index tied to each copy's number.
#. The top grid is built, with rails, M5 and M6 straps in the band and channels, and M7 straps over the whole die joined to the partitions' M6 pins.
#. The band logic is placed, and the top clock tree is built with each partition pin offset by the insertion its view gives.
#. The top is routed on M1 to M7, crossing partitions only on M7 and leaving the reserved tracks free.
#. The partitions' GDS is merged into the top's.
#. Timing is checked flat across the hierarchy from each level's final netlist and parasitics, with the slice's parasitics read once for each copy by its instance path.

Revisions
---------

Both revisions of the block are delivered. The base revision truncates the superframe sums and lets them wrap. The ECO revision saturates them with convergent rounding and sets a sticky overflow flag in est_spare, as the specification gives (Superframe sums). The ECO re-hardens the slice alone, with the same LEF, pins, clock tree and power grid: 128 cells are added and 19 moved beside the sum macro, and two flops join an existing clock leaf and scan chain (runs/eco_slice.rst). The top's layout is kept, and the top is timed again with the revised slice views and merged with the revised slice GDS. The hand-off rules take a revision's build folder and write its views to a folder of its own under build/handoff/.
