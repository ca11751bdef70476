Integration notes
=================

Flatfish-DEMOD is delivered to the SoC as one hard block of 490.32 x 245.16 um in ASAP7. It holds four copies of the correlator slice and the demodulator partition, routes M1 to M7, and leaves every third M7 track free for the SoC's host buses. Its ports, registers and reset behaviour are given in the interface description, and its floorplan and clocking in the plan.

The block is placed in R0, with its origin where its reserved M7 tracks meet the SoC's host-bus tracks. An MX placement keeps the track pattern but moves the north ports to the south edge. MY and R180 placements move the reserved tracks off the pattern, because the width less 32 nm is not a multiple of 0.192 um.

Ports by edge
-------------

Positions are in um from the block's south-west corner. The outside share is the part of the clock period that the SoC may use, counted from the mean clock arrival at the block's registers. The minimum delay is 0 in both directions for every port.

.. list-table::
   :header-rows: 1
   :widths: 8 30 20 12 18 12

   * - Edge
     - Ports
     - Window
     - Layers
     - Outside share
     - Clock
   * - west
     - sym_valid, sym_i, sym_q
     - y 113.40 to 131.76
     - M4, M6
     - 280 ps in
     - core_clk
   * - west
     - scan_en, scan_in, scan_out
     - y 113.40 to 131.76
     - M4, M6
     - shift mode only
     - core_clk, cfg_clk (chain 8)
   * - north
     - core_clk, cfg_clk, core_rst_n, cfg_rst_n
     - x near 193.02
     - M5
     - resets asynchronous
     -
   * - north
     - est_valid, est_data, est_last, est_ready
     - x 187.056 to 193.02
     - M5, M7
     - 340 ps each way
     - core_clk
   * - north
     - axi_aw, axi_w, axi_b, axi_ar and axi_r channels
     - x 193.02 to 198.984
     - M5, M7
     - 600 ps each way
     - cfg_clk
   * - east
     - llr_valid, llr_data, llr_bits, llr_sof, llr_credit
     - y 113.40 to 131.76
     - M4, M6
     - 300 ps each way
     - core_clk

The north window lies over the channel between the slice columns and holds 177 ports, on M5 and on free M7 tracks. The block is timed with each input driven by a BUFx2_ASAP7_75t_R and every output loaded with 10 fF. A weaker driver or a larger load must be timed again by the SoC. In function mode the SoC holds scan_en at 0. The scan chains shift at 100 MHz on both clocks, with chains 0 to 7 on core_clk and chain 8 on cfg_clk.

Clocks
------

The SoC delivers core_clk and cfg_clk from one source, with cfg_clk divided by two and its edges placed as the interface description states (Clocks and resets). In shift mode the tester drives both at 10 ns with the same edge relation. The block is timed with the two clocks aligned at its ports. Their skew and jitter there are covered only by the specification's clock uncertainty (8 ps for hold, 20 ps for setup), so the SoC must keep the skew between the two ports within that.

The block's clock tree adds about 413 ps from its clock ports to its registers (plan, Clock tree). The hand-off timing views carry this insertion in their arcs. Because the port budgets count from the mean arrival at the block's registers, the SoC balances the registers that talk to the block against that arrival and not against the clock port.

Resets
------

core_rst_n and cfg_rst_n may be asserted and released asynchronously, and each is synchronized inside the block in its own domain. The minimum width and the cycles taken to enter and leave reset are given in the interface description (Clocks and resets). The widths count cycles of the reset's own clock, so that clock must run while its reset is low. Either reset may be asserted alone, with the effects listed in the interface description (Reset behaviour).

The LDPC decoder must reset its credit state from core_rst_n, together with the block's core. A decoder reset alone discards words whose credits then never return, so the link runs short of credits until the next core reset. A core reset alone restores the block's 64 credits while the decoder still holds words, and the credits it returns for them are ignored and set STICKY.CREDIT_ERROR.

Credit rule
-----------

The credit count and its edge cases are given in the interface description (LLR output). The decoder must meet these rules:

* its input buffer holds at least 64 LLR words, the count that the block starts with
* it returns one credit for each word it frees, on llr_credit, and no more credits than words it has received
* it takes words on average as fast as data symbols arrive

With the default format, 592,044 of the 612,540 symbols of a superframe are data symbols, so at one symbol a cycle the decoder takes a word on 96.7% of the cycles on average. The link runs at one word a cycle only while a credit returns within 64 cycles of its word, less the block's turnaround from a returned credit to the next llr_valid. A slower decoder stalls the link, and the symbol buffer absorbs the stall until 2,048 data symbols are waiting. It then discards symbols as the interface description states (Shared resources). The block drives no llr_valid before sync has locked, which takes at least 270 symbols after the core leaves reset.

M7 reservation
--------------

The reserved tracks are every third track of the platform's M7 grid (offset 16 nm, pitch 64 nm), at x = 0.016 + 0.192 j um from the block's origin for j = 0 to 2553. The block keeps them free of wires, vias, pins and straps over its whole outline, and uses the other two tracks of each group of three for its signals and power straps.

* The SoC's wires on the reserved tracks must be 32 nm wide. The technology LEF requires 0.072 um of spacing beside any wider wire, which the block's wires on the neighbouring tracks do not keep.
* The hand-off LEF must obstruct M7 only off the reserved tracks. An abstract that obstructs the whole layer would bar the SoC's router from them.
* The block's parasitics are extracted with the reserved tracks empty, so coupling between the host buses and the block's M7 wires is in neither the block's timing nor its sign-off. The SoC must time it, and check its host-bus wires and vias against the block's M7 in the merged layout.

Power feed points
-----------------

The SoC feeds VDD and VSS from horizontal M8 straps over the whole block, each net at a pitch of 20 um. The block is signed off with VDD straps at y = 10 + 20 n um and VSS straps at y = 20 + 20 n um, for n = 0 to 11, and the SoC must place its straps there or have the block's drop checked again. The block offers its supply on 32-nm M7 straps on the two free tracks of every second gap between reserved tracks, 0.384 um apart, except in the channel between the slices and the demod, which keeps one pair. signoff/flatfish_sources.toml lists the straps' positions, written from the floorplan by flow/flatfish/power_sources.tcl. Sign-off takes a source point at each crossing of an M8 strap with an M7 strap of the same net, 16,666 points for VDD and 15,384 for VSS. The static drop from those points to the cells and macro pins is held within the specification's 2.5% of 0.63 V, shared out as the plan gives (Power grid and IR drop).

The SoC must land a V7 cut at each crossing. A single cut has 8.2 ohm in the platform's RC figures and carries about 0.024 mA at a power density of 2 W/mm2, which is about 0.2 mV. That drop, and the drop in the SoC's M8 and above, lie outside the block's budget. The block's macros draw 118 mW at the specification's figures. Cell power is taken from the workload run in sign-off.

Partition views and top assembly
--------------------------------

Each partition is hardened alone and hands these views to the top. The top hands the same set to the SoC.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - corr_slice, demod
     - flatfish
   * - LEF
     - outline, signal pins on M4 and M5 at the plan's edges, obstructions on M1 to M6, power pins on the M6 straps
     - outline, ports, obstructions on M1 to M6 and on M7 off the reserved tracks, power pins on the M7 straps
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF
   * - GDS
     - the routed partition
     - the top merged with its partitions
   * - netlist and SPEF
     - final netlist, parasitics at each corner
     - final netlist, parasitics at each corner
   * - SDC
     - func and shift modes
     - func and shift modes

Each Liberty view is written in a session with one corner loaded, from constraints without the set_driving_cell lines. With several corners loaded, all views would get the slow clock-to-output, and a driving cell on the clock port adds its delay to all arcs, so either would hide hold misses at the top. The slice's views serve all four copies.

The top is assembled in this order:

#. The partitions' LEF and timing views are read.
#. The die is floorplanned and the five instances are placed at the plan's positions and orientations (plan, Top level), with slice_index tied to each copy's number.
#. The top grid is built, with rails, M5 and M6 straps in the band and channels, and M7 straps over the whole die joined to the partitions' M6 pins.
#. The band logic is placed, and the top clock tree is built with each partition pin offset by the insertion its view gives.
#. The top is routed on M1 to M7, crossing partitions only on M7 and leaving the reserved tracks free.
#. The partitions' GDS is merged into the top's.
#. Timing is checked flat across the hierarchy from each level's final netlist and parasitics, with the slice's parasitics read once for each copy by its instance path.

Both revisions of the block are delivered. The ECO re-hardens the slice alone, with the same LEF. The top's layout is kept, and the top is timed again with the revised slice views and merged with the revised slice GDS.
