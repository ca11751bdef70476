Plan
====

Flatfish-DEMOD is built in ASAP7 at 1.475 GHz as one top level (flatfish), one correlator slice (corr_slice) that is hardened once and placed four times, and one hardened demodulator partition (demod). The top keeps superframe sync, the frame timer, the scramblers, the pilot broadcast, the estimate report and the registers. What is seen at the ports and registers is given in the interface description, and the arithmetic in the specification. Figures taken from the kit name their source (a Liberty cell and corner, or a LEF). Figures that rest on the SRAM macros' typical-only views are estimates.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 14 14 24

   * - Level
     - Instances
     - Orientation
     - Cells (estimate at DELAY_TAPS = 8)
     - Macros
     - Contents
   * - flatfish
     - top
     - R0
     - 32,000
     - none
     - axi_slave, configuration registers and shadows, sof_sync, frame_timer, scramblers, pilot_broadcast, symbol path, estimate_report, reset synchronizers
   * - corr_slice
     - u_slice0, u_slice1, u_slice2, u_slice3
     - R0, MY, MX, R180
     - 44,000 each
     - 8 fakeram_256x64, 1 fakeregfile_128x64
     - pilot input stage, accumulator array, dump chain, sum update, history, estimate reader
   * - demod
     - u_demod
     - R0
     - 64,000
     - 4 fakeram_256x64
     - symbol buffer, configuration copies, equalizer, carrier loop, payload derotation, demapper, LLR output

Each slice reads its number from slice_index, which the top ties to 0 to 3 in instance order. DELAY_TAPS is set after the first synthesis (accepted 3 to 8). The macros keep their size at any value, so the outlines below are derived at 8 and only shrink.

Data flow between levels
------------------------

Symbols enter the top at the west edge, in the band between the slices. The band tags them and sends pilot fields with their tails to the slices, and all forwarded symbols to the demod through the channel on its west side. LLRs leave the demod at its east edge and cross the east channel to the ports. The estimate report reads the slices' sums at the centre of the slice quad and leaves on the north edge through the channel between the slice columns.

Every partition input and output is registered within 20 um of its pin, and each top path to or from a partition pin takes one whole core_clk cycle. Widths below are at DELAY_TAPS = 8.

.. list-table::
   :header-rows: 1
   :widths: 36 8 22 34

   * - Bus
     - Bits
     - From, to
     - Route
   * - pilot_valid, pilot_i, pilot_q, pilot_rot, pilot_chip, pilot_first, pilot_slot
     - 39
     - band, each slice
     - band middle to the slices' pin corners
   * - ctl_reset, ctl_sum_shift
     - 5
     - band, each slice
     - as the pilot bus
   * - est_rd_en, est_rd_hist, est_rd_addr
     - 13
     - band, each slice
     - as the pilot bus
   * - est_rd_valid, est_rd_data, est_spare, stat_dump_done
     - 67
     - each slice, band
     - slices' channel-facing edges into channel 1
   * - sym_valid, sym_i, sym_q, sym_kind, sym_rot, sym_sof
     - 30
     - band, demod
     - channel 2 at band height
   * - ctl_reset, ctl_modcod, ctl_llr_shift, ctl_kp_shift, ctl_ki_shift, ctl_ambig_en, ctl_eq_taps
     - 210
     - band, demod
     - channel 2 at band height
   * - stat_freq, stat_overflow, stat_credit_error
     - 26
     - demod, band
     - channel 2 at band height
   * - llr_valid, llr_data, llr_bits, llr_sof
     - 41
     - demod, east ports
     - channel 3
   * - llr_credit
     - 1
     - east port, demod
     - channel 3
   * - scan_en, scan_in, scan_out
     - 9 a partition
     - band, each partition
     - with the partition's other pins

Superframe format and register ranges
-------------------------------------

The format and its registers are those of the specification (Superframe format) and the interface description (Registers). The dump of a field takes 16 x DELAY_TAPS cycles and starts after the DELAY_TAPS - 1 tail symbols. The report reads 64 x DELAY_TAPS sums in the window between the last dump of a superframe and the next first pilot field, which is at least D - (17 x DELAY_TAPS + 8) + HEADER_LEN cycles long, with the D of that superframe and the HEADER_LEN of the next. The defaults leave 2,492 cycles for 512 reads, and the format rule keeps at least 64 x DELAY_TAPS + 32 (544 cycles), also across a change of format.

The reasons for the bounds that COMMIT checks are these.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Field
     - Legal
     - Reason for the bounds
   * - HEADER_LEN
     - 270 to 4095
     - The header must hold the whole 270-symbol SOSF that sync correlates. The upper bound is the width of the 12-bit field.
   * - PERIODS
     - 1 to 1023
     - A superframe needs one pilot field to give a dump and a report. The upper bound is the width of the 10-bit field.
   * - DATA_LEN (D)
     - 17 x DELAY_TAPS + 8 to 1984 (144 to 1984 at 8 taps)
     - The tail of DELAY_TAPS - 1 symbols and the 16 x DELAY_TAPS dump cycles must both end before the first chip of the next field. That leaves nine cycles for the latency of the slice's pipeline, which the slice RTL must keep within. The upper bound keeps a pilot period (64 + D) within the 2,048 entries of the symbol buffer, which is sized for one period.
   * - SYNC_MISS_LIMIT
     - 1 to 15
     - A limit of 0 would be reached before the first check, so sync could not stay locked. The upper bound is the width of the 4-bit field.
   * - MODCOD modulation
     - 0 to 4
     - Codes 5 to 7 name no constellation. LLR_SHIFT takes any 4-bit value.
   * - LOOP KI_SHIFT
     - 0 to 23
     - A shift of 24 or more would move the error out of the 24-bit integrator word. KP_SHIFT takes any 4-bit value.

SUM_SHIFT and the seeds take any value and are not checked. Below 8 taps, HIST_ADDR word codes from 16 x DELAY_TAPS up name no word, and the interface description gives no outcome for a history read of one.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

   * - Clock
     - Function mode
     - Shift mode
     - Drives
   * - core_clk
     - 677.9 ps
     - 10 ns
     - all registers and macros outside the cfg_clk domain, at all levels
   * - cfg_clk
     - 1355.8 ps
     - 10 ns
     - the AXI4-Lite slave and the configuration registers, in the band only

The two clocks are timed together as synchronous clocks, with the edge relation that the interface description gives. A core_clk edge falls midway between two cfg_clk edges, so each path between the domains is timed over one core_clk period in both directions. The COMMIT copy into the shadows and the status reads are ordinary timed paths with no exception.

Each reset input has its own two-stage synchronizer (reset_sync) in the band near the clock root. The core reset reaches the partitions as ctl_reset, which each partition registers at its pin and fans out within one cycle through a buffer tree. At 200 um from the pin that tree costs about 190 ps of repeated wire, within a stage. The reset inputs reach only the first synchronizer stage, so they are bounded by set_max_delay of one core_clk period and take no hold check. What a reset does at the ports is given in the interface description (Reset behaviour).

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Mode
     - scan_en
     - Timing
   * - func
     - 0
     - both clocks at their function periods, scan_en held by case analysis
   * - shift
     - 1
     - both clocks at 10 ns from the tester, clock gates open through their test enable

Memories
--------

Each macro sits behind a wrapper with a behavioural model of its own, because the kit's Verilog models do not match the LEF pins.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 12 12 26

   * - Use
     - Macro
     - Wrapper
     - Count
     - Size (LEF)
     - Pins (LEF)
   * - superframe sums
     - fakeregfile_128x64
     - sram_128x64_2p
     - 1 a slice
     - 8.36 x 33.6 um
     - 210 signal pins on M4, west edge
   * - field history
     - fakeram_256x64
     - sram_256x64
     - 8 a slice
     - 16.72 x 42.0 um
     - 139 signal pins on M4, west edge
   * - symbol buffer
     - fakeram_256x64
     - sram_256x64
     - 4 in demod
     - 16.72 x 42.0 um
     - as above

Both macros obstruct M1 to M4 over their whole area and have their supply pins as M4 stripes across their width (55 of each net on fakeram_256x64, 44 on fakeregfile_128x64). The two-port wrapper ties wmask_in to all ones and drives wclk and rclk from the one core_clk. A read of the address written in the same cycle returns the old word, as the models state.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (both macros' Liberty)
     - Liberty
     - With 10% derate
     - Note
   * - clock to output
     - 218 ps
     - 240 ps
     - flat table
   * - setup of the inputs
     - 50 ps
     - 55 ps
     -
   * - hold of the inputs
     - 50 ps
     - 55 ps
     -
   * - minimum period
     - 157 ps
     -
     -

The views are characterized at 0.7 V and 25 C only, so they are derated by 10% at all corners and all timing through a macro is an estimate. Macro power for IR drop is the specification's 3.0 mW for each fakeram_256x64 and 2.5 mW for each fakeregfile_128x64, which is 4.76 mA and 3.97 mA at 0.63 V. A slice draws 42.1 mA for its macros, the demod 19.0 mA, and the whole design 187.3 mA.

Floorplan
---------

Outlines
^^^^^^^^

Each level is sized from the planning figure of 0.137 um2 a cell, scan flops included, with the macros' LEF areas added. The starting utilization counts cells and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 14 12 14 24

   * - Level
     - Cells
     - Cell area (um2)
     - Macro area (um2)
     - Utilization
     - Core needed (um2)
     - Core chosen (um)
   * - corr_slice
     - 44,000
     - 6,028
     - 5,898.8
     - 60%
     - 19,878
     - 182.304 x 109.08 (59.98%)
   * - demod
     - 64,000
     - 8,768
     - 2,809.0
     - 62%
     - 18,673
     - 78.264 x 238.68 (61.97%)
   * - band (top logic)
     - 32,000
     - 4,384
     -
     - about 60%
     - 7,307
     - 380.856 x 18.36 (62.7%)

The die is a 2:1 rectangle with the slice quad on the west, the band across its middle and the demod over the full height to the east, with three channels. Taking each outline equal to its core and a 2-um margin at the die edge, the 2:1 condition gives slices of 182.3 x 109.1 um, a band 19.4 um high, a demod of 78.6 x 237.6 um and a die of 483.1 x 241.6 um, about 484 x 242 um. Each partition then gets a core margin for its pins and end caps, 1.08 um (four rows) in the slice and 0.81 um (three rows) in the demod, and all sizes are put on the grid below. The demod's margin is the smaller one because its built outline is held to the die-area goal of 21,160 um2 while its cells grew with the drain and the frequency measurement, and three rows keep it within 62% +- 2 (63.8%, runs/repaired_rtl_layout.rst). The die comes to 490.32 x 245.16 um, and the band takes 62.7% because the 2:1 condition leaves it 18.36 um.

These outlines rest on estimates. They are corrected after the first synthesis, and runs/ records the measured cell area of each level and the outlines recomputed from it.

Grid
^^^^

Rows are 0.27 um high on the asap7sc7p5t site (0.054 x 0.27 um, cell LEF). Partition pins are on M4 (east and west edges) and M5 (north and south edges), whose tracks are 48 nm apart at a 12-nm offset in the platform's track definitions. A copy mirrored in x (MY, R180) keeps its M5 pins on the top's tracks only when its origin edge, at x0 + width, lies on an odd multiple of 24 nm, and a copy mirrored in y (MX, R180) keeps its M4 pins on track only when y0 + height does. So the outlines and offsets follow these rules:

* partition heights are odd multiples of 24 nm with an even number of rows in the core (111.24 um for the slice, 240.84 um for the demod)
* the slice width is a multiple of 0.432 um (184.464 um)
* channels are odd multiples of 24 nm, 11.928 um, within the specification's 12 um
* R0 origins lie on multiples of 48 nm in x and 2.16 um in y

With these rules all four copies have their pins on the top's tracks at the positions below.

Top level
^^^^^^^^^

Coordinates are in um from the die's south-west corner, and each position is the lower-left corner of the instance's outline.

::

  y 240.84 +-----------------+--+-----------------+--+--------+--+
           | u_slice0 R0     |c1| u_slice1 MY     |c2|        |c3|
  y 131.76 +-----------------+  +-----------------+  |        |  |
           | band (top logic, clock root in c1)   |  | u_demod|  |-> llr_
  y 113.40 +-----------------+  +-----------------+  | R0     |  |
           | u_slice2 MX     |  | u_slice3 R180   |  |        |  |
  y   2.16 +-----------------+--+-----------------+--+--------+--+

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - Region
     - Orientation
     - Lower left
     - Size
   * - die
     -
     - (0, 0)
     - 490.32 x 245.16
   * - u_slice0
     - R0
     - (2.592, 131.76)
     - 184.464 x 111.24
   * - u_slice1
     - MY
     - (198.984, 131.76)
     - 184.464 x 111.24
   * - u_slice2
     - MX
     - (2.592, 2.16)
     - 184.464 x 111.24
   * - u_slice3
     - R180
     - (198.984, 2.16)
     - 184.464 x 111.24
   * - u_demod
     - R0
     - (395.376, 2.16)
     - 80.424 x 240.84
   * - band
     -
     - (2.592, 113.40)
     - 380.856 x 18.36
   * - channel 1
     -
     - (187.056, 2.16)
     - 11.928 x 240.84
   * - channel 2
     -
     - (383.448, 2.16)
     - 11.928 x 240.84
   * - channel 3
     -
     - (475.800, 2.16)
     - 11.928 x 240.84

The band's middle, and the clock root, is at (193.02, 122.58), the centre of channel 1 and of the die's height. The outline as built follows from the partitions' measured sizes (runs/flatfish_floorplan.rst). The demod, 248.40 um tall with a 1.08-um clearance above and below and one pin pitch, sets the core height at 250.83 um, because two rows of slices (112.32 um each) and a band sized for the top's cells at 60% would need only about 239 um. The 2:1 condition then gives a die of 505.98 x 252.99 um, and the band is what the slices leave of the core: 407.16 um (core width less the demod and its channels) by 26.19 um (core height less two slices). The top's 3,500 um2 of cells at the floorplan fill 32.8% of it. scripts/check_floorplan.tcl holds the band to this derived size and its utilization to at most 60%.

The channels are plain. Channel 1 carries the north and south ports' nets (estimate link, AXI, clocks, resets and scan) to the band and holds no cell. A hard placement blockage covers it outside the band, and its rows and their taps are removed before the grid, so the port registers, the clock roots and the repeaters of these nets stand in the band. Channel 2 holds no logic. It keeps its rows under a soft blockage, because the clock, the resets and scan reach the LLR port registers in channel 3 only around the demod, through channel 2 and the rows above and below the demod, and their repeaters stand there. runs/top_channels.rst gives the layouts that led to this. Rows in channels 2 and 3, as in the slice's pair channels, must still get taps, because tap insertion skips rows beside macros that are shorter than its default minimum.

Correlator slice
^^^^^^^^^^^^^^^^

The slice is drawn in its R0 orientation, as u_slice0 sits. Its pins are at the south-east corner, which each orientation turns toward the centre of the quad. The inputs are on the south edge (band-facing) within 30 um of the corner on M5, and the outputs on the east edge (channel-facing) within 20 um of the corner on M4. The clock pin is at the middle of the south edge (92.232, 0), so that the tree reaches the far history macros within the planned insertion.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Object
     - Orientation
     - Place (slice coordinates, um)
   * - history macros 0, 2, 4, 6
     - MY
     - top of the core, y 68.04 to 110.04, pair j from x = 1.08 + 45.955 j, pins facing east
   * - history macros 1, 3, 5, 7
     - R0
     - 11.0 um east of their pair partner, pins facing west
   * - sum macro
     - R0
     - east edge of the core (x 175.024), y from 24.03, pins facing west
   * - ECO density limit
     -
     - at most 50% from x 160.024 to 173.524 and y 18.63 to 66.54
   * - accumulator array and dump chain
     -
     - south-east quarter, west of the sum macro
   * - pilot input stage, estimate reader, pin registers
     -
     - at the pin corner

The history macros stand in four pairs along the north edge, with each pair's pin edges facing a shared 11-um channel and 1.515 um between pairs. Each pair channel carries its two macros' 128 read outputs, the shared write data and address and four enables, about 204 wires. On M3 and M5 (48.6 vertical tracks an um) that fills 8.4 um at half the tracks, which leaves room for hold buffers and taps.

The dump chain runs from the accumulator array to the sum macro beside it, and its words also go to the history row. The farthest history macro is about 200 um of wire from the dump chain, so the history write bus must leave a register and reach the macros with little logic in between (see Timing budgets).

The ECO density window covers the sum macro's write pins (wdata_in, waddr_in, wmask_in, wen_in and wclk, 9.6 to 31.7 um up its west edge) to a reach of 15 um, clipped at the macro halos. Note that the tie cells for the 64 wmask_in pins fall inside it.

Demodulator
^^^^^^^^^^^

The four symbol-buffer macros stand in a column on the west side of the core, in MY so that their pins face east at x = 17.8 um. Two are below and two above a gap of 40 um centred on the middle of the west edge (y 120.42), 2 um apart within each pair. The 276 west pins at 8 taps, the clock pin among them, are placed in that gap on M4 and M6, facing channel 2 at the band's height. The carrier loop's modules are kept together as one region in the middle of the core, sized from their cell area at the first synthesis. The LLR output registers and the credit counter are at the east edge, and the 42 ``llr_`` pins are on M4 within 10 um of the east edge's middle.

Channels and pins
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Channel
     - Carries
     - Capacity
   * - channel 1
     - north ports (``est_``, ``axi_``, clocks, resets) to the band, clock trunks
     - 177 vertical signals over 11.928 um, against 331 M3, 248 M5 and about 112 free M7 signal tracks (26%)
   * - channel 2
     - band to demod, 275 signals and the clock
     - horizontal at band height on M4 and M6, 382 and 286 tracks in 18.36 um (41%)
   * - channel 3
     - 42 ``llr_`` signals and their port buffers
     - short horizontal runs on M4 at band height

The top's ports by edge are given in the integration notes (Ports by edge).

Routing layers
--------------

Partitions route M1 to M6. The top routes M1 to M7 and crosses partitions only on M7, which is vertical, so east-west top nets run in the band and channels and north-south nets may cross a slice on M7.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 14 26 26

   * - Layer
     - Direction
     - Pitch (um)
     - Minimum width
     - Partition
     - Top
   * - M1
     - vertical
     - 0.036
     - 0.018
     - cell pins, rails
     - cell pins, rails
   * - M2
     - horizontal
     - 0.036
     - 0.018
     - signal, rails
     - signal, rails
   * - M3
     - vertical
     - 0.036
     - 0.018
     - signal
     - signal
   * - M4
     - horizontal
     - 0.048
     - 0.024
     - signal, east and west pins, macro pins
     - signal, east and west ports
   * - M5
     - vertical
     - 0.048
     - 0.024
     - signal, straps, north and south pins
     - signal, straps, north ports
   * - M6
     - horizontal
     - 0.064
     - 0.032
     - signal, straps (power pins)
     - signal, straps
   * - M7
     - vertical
     - 0.064
     - 0.032
     - not used
     - signal and straps on two tracks of three

Pitches and widths are the technology LEF's, and M2 carries seven tracks a row in the platform's track definitions. Every third M7 track is reserved for the SoC's host buses and kept free of wires, vias and straps. The reserved positions are given in the integration notes (M7 reservation). The technology LEF allows M7 only on its tracks, in widths of 0.032, 0.16, 0.288, 0.416 or 0.544 um, and requires 0.072 um of spacing beside any wire wider than 0.032 um. Between two reserved tracks (0.192 um apart) a wire of 0.16 um would need 0.336 um, so each M7 strap is a single 32-nm wire on one free track. Of the die's 7,661 M7 tracks, 2,554 are reserved, 512 carry straps and 4,595 (9.4 an um) are left for signals.

Power grid and IR drop
----------------------

The specification's static drop of 2.5% a rail is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 54

   * - Level
     - Share
     - At 0.63 V (SS)
     - Fed from
   * - each partition
     - 1.0%
     - 6.3 mV
     - its M6 power pins
   * - top
     - 1.5%
     - 9.45 mV
     - source points on the M7 straps under the SoC's M8 straps
   * - total
     - 2.5%
     - 15.75 mV
     -

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 24 36

   * - Level
     - Layer
     - Width (um)
     - Pitch of each net (um)
     - Use
   * - partitions, band
     - M1, M2
     - 0.018
     - 0.54 (rails on alternate row edges)
     - rails on the rows
   * - partitions, band
     - M5
     - 0.12
     - 4.32
     - crosses the rails and the macros' M4 supply stripes
   * - partitions, band
     - M6
     - 0.288
     - 4.32
     - straps, and the partitions' power pins
   * - top
     - M7
     - 0.032
     - 0.384
     - VDD and VSS on the two free tracks of every second gap between reserved tracks, over the whole die but the channel between the slices and the demod, which keeps one pair

The top's drop lies mostly in the narrow M7 straps. The SoC's M8 straps of each net are 20 um apart, so a strap segment is 20 um long, fed at both ends and loaded along its length. At 12.5 ohm/um (M7 at 32 nm, the platform's RC extraction rules) a segment has 250 ohm, and with straps 0.384 um apart its drop is 0.38 mV for each W/mm2 of power density. The top's share is therefore used up at about 25 W/mm2. The slice's macros alone give 1.29 W/mm2 (2.5 mV). A partition's grid, fed at its M6 pins, drops about 0.26 mV for each W/mm2 in the rails, via stacks and M5 segments, and about 0.26 mV more beside a macro. Cell power is not known before the workload run, so these are hand estimates that sign-off replaces. A first grid with straps 2.3 um apart dropped 5.3% in sign-off, because the drop concentrates at the slices and at the clock roots under the clock ports; the straps now stand in every second gap (runs/top_power_grid.rst). The top's share is judged at its own cells by sign-off's drop analysis, and at the partitions' pins by scripts/partition_drop.py (``make check-partition-drop``), which draws each partition's current, from its own sign-off run, evenly from its pin crossings under the M7 straps. Sign-off's analysis of the top draws each partition's whole current at one node at the partition's centre, and there it reads 3.94% with the full feed (signoff/pending); its 0.45% in the whole run on top-final-11 came with no partition current at all. The analysis takes about 0.5 to 1 s for each feed point, so the full feed of 32,050 points makes it about five hours long (runs/top_drop_time.rst).

Vias from M6 to M7 need the DRC deck's V6 spacing, which is wider than the 34 nm in the technology LEF, so their cut pitch must be set above the default.

Clock tree
----------

The core_clk tree is rooted at the band's middle. Its leaves are the band's registers, the four slices' clock pins and the demod's clock pin. Delays below use 0.656 ps/um for a BUFx12_ASAP7_75t_L every 100 um on M5 (LVT, SS, the platform's M5 RC), with a slew of 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Segment
     - Length (um)
     - Delay (ps)
   * - core_clk port to root, down channel 1
     - 122.6
     - 80
   * - root to each slice clock pin
     - 107.4
     - 70
   * - root to the demod clock pin
     - 202.4
     - 133
   * - slice clock pin to its farthest corner
     - 203.5
     - 134
   * - demod clock pin to its farthest corner
     - 200.8
     - 132
   * - ICGx2_ASAP7_75t_L driving 16 clock pins (SS)
     -
     - 46
   * - insertion planned inside a partition
     -
     - 200
   * - leaves from the core_clk port
     -
     - about 413

Inside a partition the trunk and a clock gate give about 180 ps, and the plan allows 200 ps. The macros are clocked about 50 ps ahead of the flops by a branch taken off the trunk before the clock gates, which meets their hold and gives their read paths time. The top tree offsets each partition pin by the insertion that the partition's timing view gives. The demod's branch is the longest, so the slice branches are delayed by about 62 ps and the band's leaves by about 160 to 290 ps to meet it. The band's delay is placed as a common trunk ahead of its branches, so that paths inside the band share it. Paths between the band and a partition then carry about 33 ps of derate on their unshared clock, which their short wires leave room for. Partition inputs are repaired for hold with a 20 ps margin, because a partition's wire delay does not scale between corners like the top's buffers.

Leaf nets drive at most 24 clock pins (a BUFx4_ASAP7_75t_L with 24 pins and 25 um of wire has a 51 ps slew at SS). Leaves within 15 um of the sum macro drive at most 20, so that the ECO's flops can join them. The top's registers on port paths are balanced within 30 ps of their mean arrival. The cfg_clk tree follows the core_clk trunk and is balanced to the core_clk arrival at the band.

Timing budgets
--------------

Kit figures
^^^^^^^^^^^

All are read from the kit's NLDM Liberty at SS (0.63 V, 100 C) for LVT cells unless the row says otherwise. The load of 4 fF is three gate inputs (NAND2xp5_ASAP7_75t_L, about 0.5 fF each) and 15 um of wire at the platform's 0.173 fF/um.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Figure
     - Value
     - Cell and conditions
   * - SDFHx1 clock to QN
     - 84 ps, 87 ps
     - SDFHx1_ASAP7_75t_L, 4 fF, clock slew 40 ps, 60 ps
   * - SDFHx1 setup of D
     - 25 ps, 23 ps
     - data slew 40 ps, clock slew 40 ps, 60 ps
   * - SDFHx1 clock to QN at FF (1.44 fF, 20 ps)
     - 32.6 ps
     - SDFHx1_ASAP7_75t_L, FF (0.77 V, 0 C)
   * - DFFHQNx1 clock to QN
     - 82 ps, 85 ps
     - DFFHQNx1_ASAP7_75t_L, as SDFHx1
   * - DFFHQNx1 setup of D
     - 11 ps, 10 ps
     - as SDFHx1
   * - inverter at fanout 4
     - 26.0 ps
     - INVx1_ASAP7_75t_L, slew of its own output
   * - NAND2 at fanout 4
     - 33.8 ps
     - NAND2xp5_ASAP7_75t_L, slew of its own output
   * - repeated signal wire
     - 0.94 ps/um
     - BUFx8_ASAP7_75t_L every 50 um, platform signal RC
   * - repeated clock wire
     - 0.656 ps/um
     - BUFx12_ASAP7_75t_L every 100 um, platform M5 RC

Stage budget
^^^^^^^^^^^^

A register-to-register stage at SS gets the period less the uncertainty, setup and clock allowances, and the 5% late derate applies to the launch path. The clock derate is taken as 5% late and 5% early on 100 ps of tree that launch and capture do not share, and local skew as 10 ps. Both are planning allowances that the clock tree runs confirm.

.. list-table::
   :header-rows: 1
   :widths: 64 18

   * - Item
     - ps
   * - period
     - 677.9
   * - setup uncertainty
     - 20
   * - setup (SDFHx1)
     - 23
   * - clock derate allowance
     - 10
   * - local skew allowance
     - 10
   * - clock to QN (SDFHx1)
     - 87
   * - 5% derate on clock to QN and logic
     - 29
   * - logic and wire
     - 499

The stage holds 19 inverters at fanout 4, or about 15 NAND2xp5 gates at fanout 4. The derate and skew together take 49 ps of a full stage.

Macro and boundary paths
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 54 18 28

   * - Path
     - Logic and wire left
     - Basis
   * - macro read to a register
     - 405 ps
     - 240 ps clock to output, macro clocked 50 ps early
   * - register to a macro write
     - 420 ps
     - 55 ps setup, macro clocked 50 ps early
   * - to the farthest history macro
     - 232 ps of logic
     - after 188 ps for 200 um of wire
   * - from the farthest history macro
     - 217 ps of logic
     - after 188 ps for 200 um of wire
   * - partition input pin to its register
     - 296 ps
     - half the period outside
   * - partition register to its output pin
     - 294 ps
     - half the period outside

Hold at a macro input is met by the early macro clock. At FF the launching flop's clock arrives 50 ps after the macro's and its clock to QN is at least 31 ps with the early derate, which is 81 ps against the 63 ps that the derated hold and the hold uncertainty need. Without the early clock each macro input would need about 32 ps of hold buffers.

Partition constraints give half the period (339 ps) to the outside in both directions, counted from the mean clock arrival at the partition's registers.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Top ports
     - Left inside
     - Use
   * - ``sym_`` inputs
     - 328 ps
     - port to the west-edge band registers
   * - ``llr_`` outputs
     - 244 ps
     - demod LLR registers to the east ports, about 15 um
   * - llr_credit
     - 309 ps
     - east port to the demod's credit register
   * - ``est_`` outputs
     - 206 ps
     - band registers to the north ports over 122 um (115 ps), 91 ps spare
   * - est_ready
     - 271 ps
     - 115 ps of wire, leaving 156 ps (six inverters at fanout 4) for the ready logic
   * - ``axi_`` outputs, inputs
     - 604 ps, 669 ps
     - against cfg_clk, 115 ps of wire

These figures subtract the outside shares that the integration notes list, the uncertainty, setup or clock to QN, the clock derate allowance and the 5% derate. est_ready is the tightest port, so it must drive only the output register's load enable, through a buffer tree of its own.

Carrier loop
^^^^^^^^^^^^

The specification's loop takes the error of symbol n - 8 into the phase of symbol n + 1, which is ten register stages around the integrator path and nine around the proportional path. The stages are planned against the 499-ps stage and must close by placement and logic structure, with no stage added.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Part
     - Stages
     - Logic
   * - sine and cosine table
     - 2
     - 512-entry lookup on theta[23:15]
   * - derotator
     - 2
     - complex multiply, round and saturate
   * - phase detector
     - 3
     - payload derotation, decision and error
   * - loop filter
     - 2
     - shifts and integrator (one stage on the proportional path)
   * - NCO
     - 1
     - phase accumulate

Symbols may arrive with gaps. The stages behind the equalizer's delay line keep moving for 11 cycles after each arrival, while the delay line, the NCO and the loop filter step only with a symbol. An error can therefore be ready before the symbol that takes it has arrived. It then waits in order in the phase detector's output register, which is the head of a queue of seven entries, because at most eight symbols lie between the derotator input and the loop filter. Each entry holds the carry-save product, the data flag and the quarter turns (35 bits), so the queue adds 259 flops with its pointers. Its 2:1 mux is placed at the end of the product tree stage, which has no carry chain, and an unbroken stream leaves the queue empty.

SLVT cells may be used inside the loop and on macro read paths, within the specification's share of 35% of all cells.

Scan and clock gating
---------------------

Synthesis maps flops to DFFHQNx1_ASAP7_75t_L (0.2916 um2), which are swapped for SDFHx1_ASAP7_75t_L (0.3645 um2) after the floorplan. The planning figure already counts the scan flop. Chains are stitched by location after the first global placement. SDFHx1 has only QN, so the data inverts at each flop along a chain, and the shift simulation expects that. No chain ends on the first stage of a synchronizer.

Each partition has four chains between scan_in[3:0] and scan_out[3:0]. The top joins them into the eight core_clk chains at its ports, with chain 8 for the cfg_clk registers alone.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Top chain
     - Segments in order
   * - 2n (n = 0 to 3)
     - slice n chains 0 and 1, then band registers
   * - 2n + 1 (n = 0 to 3)
     - slice n chains 2 and 3, then demod chain n, then band registers
   * - 8
     - cfg_clk registers of the band

The band's core_clk registers are shared out over the eight chains to even their lengths, once the first synthesis gives the counts. A DLLx1_ASAP7_75t_L lockup latch is placed wherever a chain passes from one partition or clock branch to the next. scan_en has a separate buffer tree and is left free in the flow's constraints, so that shift paths get hold repair.

Each clock gate is the clock_gate wrapper around ICGx2_ASAP7_75t_L, with its test enable on scan_en. Gates clock the accumulators on pilot_valid, the macro interfaces on their enables and the demod stages on their valid bits. A gate that drives reset registers is enabled while its reset is asserted, as the specification requires. Note that the timer passes no clock edge through a gate whose test enable is held at 1, so the flow's shift-mode timing leaves the registers behind gates untimed, and only sign-off times them.

ECO provisions
--------------

The ECO changes only the slice, on its routed base database, and leaves the macros, partition pins, clock tree, power grid, demod and top as they are. The slice's LEF is therefore the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Provision
     - Plan
   * - sum update
     - written so that the ECO changes only the adder's carry-in (convergent rounding), adds a clamp on its output (saturation) and a sticky overflow flag. The adder's output is registered before the macro write, so the clamp gets a stage of its own.
   * - est_spare
     - comes from a register at its pin corner, on an ungated leaf, holding 0 and kept through synthesis, so the top's path from it is timed in both revisions. The ECO drives its input from the flag.
   * - flag register
     - beside the sum macro, on a leaf that runs during reset
   * - room
     - local density at most 50% in the window of 13.5 x 47.9 um beside the write pins, which leaves at least 323 um2 free, about 2,360 cells at the planning figure, against the ECO's limit of 300 cells
   * - clock leaves
     - at most 20 pins on leaves within 15 um of the sum macro, so the two new flops join existing leaves
   * - scan
     - the new flops join the nearest existing chain segment
   * - RTL
     - the change is a patch in eco/ that the Makefile applies to a copy

The ECO has separate sign-off configurations (corr_slice_eco and flatfish_eco) with the same limits. At the top only the slice's GDS, netlist, parasitics and timing views change, and the top is timed and merged again without layout changes.
