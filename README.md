# Flatfish-DEMOD

Flatfish-DEMOD is the DVB-S2X superframe demodulator of a satellite terminal SoC, built in ASAP7 at 1.475 GHz. It takes the wanted carrier's timing-recovered symbols at one per cycle, finds the superframe, correlates the Walsh-Hadamard pilot fields of the 64 beams of its cluster in four hardened correlator slices, and returns up to six LLRs per symbol to the LDPC decoder and per-beam channel estimates to the return-link formatter. The top level (flatfish) holds superframe sync, the scramblers, the pilot broadcast, the estimate report and the AXI4-Lite registers, beside four copies of the correlator slice (corr_slice) and the demodulator partition (demod).

![flatfish, routed](doc/images/flatfish.png)

The picture is the routed top level of run top-final-6: the four slices (R0, MY, MX, R180), the demod on the east side, the band across the middle and the channels between them, with the partitions shown as their abstracts and the top's M7 straps left out. doc/images/corr_slice.png and doc/images/demod.png show the partitions of runs slice-final-5 and demod-final-6. All three are drawn by flow/image.tcl.

**Status: the demod is signed off (SIGNOFF PASS); the slice is at SIGNOFF OPEN on one fault of the sign-off command; the top is not signed off.** Every level is synthesized, placed, routed and merged to GDS at 677.9 ps, and the testbench passes all twelve runs. The whole runs of the second pass are in runs/signoff_second.rst, and the figures below come from the databases built at commit dbbda48 (partitions at 49448d7, whose layout files have not changed since). Commit 506ce3c then gave the top's clock-port channel its M7 straps back against the drop; that layout (run top-final-7, built in a scratch copy) has passed grid, slack and electrical, where sign-off's VDD analysis put its lowest cell 1.06% under 0.63 V (in the strip east of the demod), but it has had no whole run. The top's whole run on top-final-6 failed two of the checks it finished, and its drop analysis of VSS had not run when the session ended: static IR drop, with 2.35% on VDD against 1.5% at the clock roots at the north end of the middle channel, where the M7 straps had been thinned, and DRC rule M4.S.2 at the SRAM abstracts inside the slices, the same fault of the command as the slice's. LVS, equivalence, the RTL comparison, crossings, timing in both modes and mutants pass at the top.

## Targets and results

Setup and hold are worst slacks over both modes at SS and FF, with 5% OCV and the specification's uncertainties. "Sign-off" marks a figure of a whole `signoff run`, "flow" one of the flow's own report. A figure that passes an SRAM macro rests on its typical-only timing view with a 10% derate and is an estimate. The RTL has been frozen since commit 36020e8, with one later change: the top's scan chains run through the partitions (ba68d69, called for by the top's equivalence check).

| Target | Limit | corr_slice | demod | flatfish |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN: drc rule M4.S.2, a fault of the command (below) | PASS, 28 checks (the record included) | not signed off: ir (2.35% on VDD), drc M4.S.2 (fault of the command) |
| core_clk setup, SS | 677.9 ps, 20 ps uncertainty | +18.4 ps (sign-off, slice-final-5) | +15.8 ps (sign-off, demod-final-6) | +2.4 ps (sign-off, top-final-6) |
| hold, FF | 8 ps uncertainty | +8.9 ps (sign-off) | +12.2 ps (sign-off) | +8.7 ps (sign-off) |
| Placed setup, SS | -34 ps or better | +20.3 ps (placement of slice-final-5) | +17.1 ps (placement of demod-final-6) | +17.1 ps (placement of top-final-6) |
| cfg_clk | 1355.8 ps, synchronous | not used | not used | passes in the sign-off run |
| Port budgets | sym_ 280, llr_ 300, est_ 340, axi_ 600 ps | half period each way | half period each way | pass in the sign-off run |
| Carrier loop | at most 10 cycles | | 9 (proportional), 10 (integral), scripts/loop_latency_check | |
| SLVT share | at most 35% | 12.0% | 18.9% | 6.7% |
| Outline | 2:1, long side east-west | 187.92 x 112.32 um | 84.67 x 248.40 um | 505.98 x 252.99 um |
| Starting utilization | 60% slice, 62% demod | 60.3% | 62.4% | band 32.8% (open) |
| Channels | at most 12 um | | | 11.98 um |
| Routing layers | M1 to M6, top M1 to M7 | M6 | M6 | M7, 0 shapes on 2,636 reserved tracks |
| Static IR drop | 1.0% partition, 1.5% top | 0.75% (sign-off) | 0.92% (sign-off) | 2.35% on VDD at the clock roots (sign-off's analysis, open; VSS not analysed) |
| Throughput | at least 1.4 Gbaud | | | 1.475 Gbaud (21,108 symbols in 21,108 cycles) |
| Placed cells | about 272,000 in all | 47,482 | 72,785 | 30,551, so 293,264 in all |
| Clock insertion, SS | about 200 ps in a partition | 248 to 262 ps, skew 14 ps | 242 to 264 ps, skew 22 ps | 558 to 603 ps, skew 44 ps (runs/clock_tree.rst) |
| Scan | full scan, 4 chains a partition, 8 + 1 at the top | 4 chains shift | 4 chains shift | 9 chains shift, 43,907 flops through the partitions (scripts/scan_shift_check) |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | 27 of 30, 20 of 20 | 30 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% |

runs/runs.csv has every run, and the records beside it say what each one decided. DELAY_TAPS is 8, set from the first synthesis (runs/synth_first.rst). The RTL and the hold, slew and ECO buffers have grown since, so the placed total is 7.8% over the planned 272,000.

## The fault of the sign-off command

The slice's DRC counts 66 markers of rule M4.S.2, every one of them between a signal pin of a fakeram_256x64 or fakeregfile_128x64 abstract and the end of the same abstract's M4 supply rail. The kit's LEF draws the pins from 0 to 0.024 um and the rails from 0.048 um, so the gap is 24 nm against 40 nm in every such macro, whatever is placed or routed around it. The row in signoff/pending starts with 'tool:'. scripts/macro_pin_drc (`make check-macro-pins`) stands in: it merges the design's M4 with the abstracts' pin shapes and reports the width and spacing markers that the abstracts alone do not give. It finds none at any level, and it fails on the bad layout of tests/cases/macro_pin_drc (`make check-macro-pins-cases`).

## What is closed and what is open

Closed: the specification and interface (doc/), the review table (doc/design_review.rst), the bit-exact reference model and its cases, the RTL of every unit at full size, the testbench (twelve runs, about 15 s, 100% line and branch coverage, mutants above the bar at every level), synthesis, floorplans, power grids, scan chains through the partitions, clock trees, routing with no router violation, a scripted ECO stage on the routed top, equivalence of every level's final netlist with its RTL (in CI), the partitions' LEF and Liberty views, the merged GDS, and the sign-off of the demod.

Open, each with its figure in signoff/pending:

- flatfish: static IR drop of 2.35% on VDD against 1.5%, at the core_clk and cfg_clk roots under the clock ports, at the north end of the channel between the slice columns. That channel had been left with one pair of M7 straps, so that the clock trunks keep M7 (runs/top_power_grid.rst). Keeping the straps in the channel that holds the clock ports is the fix; in run top-final-7, a scratch build of that change, the flow closed at +11.2 ps setup and +7.9 ps hold and sign-off passed grid, slack and electrical; its VDD analysis wrote a lowest voltage 1.06% under 0.63 V, and the VSS analysis and the verdict had not come. The VSS analysis of the whole run had not finished either when this was written.
- flatfish: DRC rule M4.S.2, 356 markers at the SRAM abstracts inside the four slices (the slice's (111.96, 73.79) is the top's (284.30, 249.80) in the mirrored u_slice1), the same fault of the command as the slice's.
- corr_slice: DRC rule M4.S.2 inside the SRAM abstracts, a fault of the command (above).
- Flat timing across the hierarchy (runs/flat_timing.rst): hold -5.9 ps at FF and -0.5 ps at SS inside the demod's demapper, where the demod alone holds +12.2 ps.
- The top's band is at 32.8% utilization, because the demod's height sets the die height, and 70 logic cells sit in the channels.
- The slice and the top have had no whole run without --record since their records were written, so their record check has not been judged; the demod's last run judged it and passed.

## Building

The flow needs the tools in tools/README.rst, the sign-off command `signoff`, OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts under $FLOW_HOME. build/ may be a link to a scratch folder.

| Command | Result |
|---|---|
| `make ci` | the test command (called by .ci/run): lock, design, bench, mutants and coverage at every level, the flow through detailed routing (and the top's routed ECO), the early sign-off, the floorplan check and equivalence, judged against signoff/pending |
| `make final-LEVEL` | synthesis to merged GDS of corr_slice, demod or flatfish |
| `make views-LEVEL` | a partition's abstract LEF and Liberty at SS, TT and FF |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each and the project's own checks |
| `make checks` | four-state simulation, loop latency, scan shift, clock report, flat timing and the macro pin check (scripts/) |
| `make eco-flatfish` | the routed top's timing repair (flow/eco.tcl), ahead of its final stage |
| `make sources-flatfish` | the SoC's feed points for the drop analysis, from the top's floorplan into signoff/flatfish_sources.toml |
| `scripts/run_bench.sh` | the testbench in Verilator, one run per plusargs entry |
| `python3 model/make_cases.py` | regenerates tests/cases from the reference model |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, models/ | the RTL, one module per file, and the behavioural models of the SRAM macros |
| tb/, tests/ | the top-level testbench, the cases it plays and the benches of the own checks |
| model/ | reference model, channel model and case generator |
| constraints/ | SDC by level and mode |
| flow/ | the layout stages and each level's floorplan, grid, pins and clock scripts |
| tools/ | tool commands, the synthesis script and the tools' versions |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | plan, specification, interface, integration notes and review table |
| runs/ | the run table and run records |
