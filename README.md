# Flatfish-DEMOD

Flatfish-DEMOD is the DVB-S2X superframe demodulator of a satellite terminal SoC, built in ASAP7 at 1.475 GHz. It takes the wanted carrier's timing-recovered symbols at one per cycle, finds the superframe, correlates the Walsh-Hadamard pilot fields of the 64 beams of its cluster in four hardened correlator slices, and returns up to six LLRs per symbol to the LDPC decoder and per-beam channel estimates to the return-link formatter. The top level (flatfish) holds superframe sync, the scramblers, the pilot broadcast, the estimate report and the AXI4-Lite registers, beside four copies of the correlator slice (corr_slice) and the demodulator partition (demod).

![flatfish, routed](doc/images/flatfish.png)

The picture is the routed top level of run top-final-12. The four slices (R0, MY, MX, R180) and the demod on the east side are drawn as their abstracts, the band and the three channels are outlined in red, the top's cells are coloured by unit and the pins are labelled by interface prefix. doc/images/corr_slice.png and doc/images/demod.png show the partitions of runs slice-final-5 and demod-final-7 in the same way, with their SRAM macros. Only the registers keep their unit in the netlist's names, so every other cell takes the unit of most of its neighbours. flow/image.tcl and flow/image.py draw each level from its final DEF, and `make pictures` copies them here.

**Status: corr_slice and demod are signed off (SIGNOFF PASS, 28 checks each). The top, flatfish, passed 28 of the 29 checks that its whole run judged, DRC, LVS, timing in both modes, clocks, equivalence and the drop analysis (0.45%) among them; the run's verdict is SIGNOFF FAIL on the levels check alone, because the partitions' own whole runs were made while the top's run was going, so that none had judged their GDS when it began. `--only levels` after them passes, and the two rows stand in signoff/pending. A whole run of the top made after the partitions' runs, which takes about five hours (most of it the drop analysis), has not been made.** Every level is synthesized, placed, routed and merged to GDS at 677.9 ps, and the testbench passes all twelve runs. The figures below come from the whole sign-off runs on the databases built at commit b334c76, whose layout files are those of a85e3a8 (runs slice-final-5, demod-final-7 and top-final-11; runs/signoff_third.rst), on a machine where every level was rebuilt from the committed files.

## Targets and results

Setup and hold are worst slacks over both modes at SS and FF, with 5% OCV and the specification's uncertainties. "Sign-off" marks a figure of a whole `signoff run`, "flow" one of the flow's own report. A figure that passes an SRAM macro rests on its typical-only timing view with a 10% derate and is an estimate. The RTL has been frozen since commit 36020e8, with one later change: the top's scan chains run through the partitions (ba68d69, called for by the top's equivalence check).

| Target | Limit | corr_slice | demod | flatfish |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | FAIL on levels alone (run order, above); 28 checks passed |
| core_clk setup, SS | 677.9 ps, 20 ps uncertainty | +18.4 ps (sign-off, slice-final-5) | +12.4 ps (sign-off, demod-final-7) | +13.1 ps (sign-off, top-final-11) |
| hold, FF | 8 ps uncertainty | +8.9 ps (sign-off) | +12.6 ps (sign-off) | +8.9 ps (sign-off) |
| Placed setup, SS | -34 ps or better | +20.3 ps (placement) | +17.3 ps (placement) | +29.5 ps (placement) |
| cfg_clk | 1355.8 ps, synchronous | not used | not used | passes in the sign-off run |
| Port budgets and port clock skew | sym_ 280, llr_ 300, est_ 340, axi_ 600 ps; 5% of the period | pass | pass | pass in the sign-off run (the ECO stage balances the port registers' clocks) |
| Carrier loop | at most 10 cycles | | 9 (proportional), 10 (integral), scripts/loop_latency_check | |
| SLVT share | at most 35% | 12.0% | 18.4% | 11.1% |
| Outline | 2:1, long side east-west | 187.92 x 112.32 um | 84.67 x 248.40 um | 505.98 x 252.99 um |
| Starting utilization | 60% slice, 62% demod | 60.3% | 62.4% | band 32.8% (open) |
| Channels | at most 12 um | | | 11.98 um |
| Routing layers | M1 to M6, top M1 to M7 | M6 | M6 | M7, 0 nets on 2,636 reserved M7 tracks |
| Static IR drop | 1.0% partition, 1.5% top | 0.75% (sign-off) | 0.86% (sign-off) | 0.45% on VSS, 0.44% on VDD (sign-off); 0.776% at the partitions' pins by scripts/partition_drop.py |
| Throughput | at least 1.4 Gbaud | | | 1.475 Gbaud (21,108 symbols in 21,108 cycles) |
| Placed cells | about 272,000 in all | 47,482 | 72,637 | 24,995, so 287,560 in all |
| Clock insertion, SS | about 200 ps in a partition | 248 to 262 ps, skew 14 ps | 254 to 271 ps, skew 17 ps | 573 to 604 ps, skew 31 ps (runs/clock_tree.rst) |
| Scan | full scan, 4 chains a partition, 8 + 1 at the top | 4 chains shift | 4 chains shift | 9 chains shift, 43,907 flops through the partitions (scripts/scan_shift_check) |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | 27 of 30, 20 of 20 | 30 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% |

runs/runs.csv has every run, and the records beside it say what each one decided. DELAY_TAPS is 8, set from the first synthesis (runs/synth_first.rst). The RTL and the hold, slew and ECO buffers have grown since, so the placed total is 5.7% over the planned 272,000.

## The top's drop analysis

In the third pass's first whole run of the top, sign-off's drop analysis drew each partition's whole current at one node at the instance's centre and read 3.94% there on VDD, and signoff/pending listed that as a fault of the command. The second whole run on top-final-11 (signoff 1.6d, runs/signoff_third.rst) passes it: 0.437% on VDD at clkbuf_3_1_0_core_clk (397.71, 166.05) um and 0.449% on VSS at clkbuf_leaf_8_core_clk (100.01, 126.36) um, against 1.5%, fed at the 16,666 and 15,384 points of signoff/flatfish_sources.toml. The run said that nothing failed under the 'tool:' row, which is therefore gone. scripts/partition_drop.py (`make check-partition-drop`) stays as an own check of the drop at the partitions' pins, with each partition's current from its own sign-off run drawn evenly from its pin crossings under the top's M7 straps: 0.776% at worst (VSS, at u_slice3's south edge). It fails on the sparse feed points of tests/cases/partition_drop (`make check-partition-drop-cases`).

## What is closed and what is open

Closed: the specification and interface (doc/), the review table (doc/design_review.rst), the bit-exact reference model and its cases, the RTL of every unit at full size, the testbench (twelve runs, about 15 s, 100% line and branch coverage, mutants above the bar at every level), synthesis, floorplans, power grids, scan chains through the partitions, clock trees, routing with no router violation, a scripted ECO stage on the routed top, equivalence of every level's final netlist with its RTL (in CI), the partitions' LEF and Liberty views, the merged GDS, and the sign-off of corr_slice and demod.

Open, each with its figure in signoff/pending:

- flatfish: its whole run's verdict is SIGNOFF FAIL on the levels check alone (flatfish:levels:corr_slice and flatfish:levels:demod in signoff/pending): the partitions' whole runs, SIGNOFF PASS on the same GDS, ended at 22:08 and 22:38 while the top's run had begun at 21:01. A whole run of the top after them has not been made.
- Flat timing across the hierarchy (runs/flat_timing.rst): with each input of a gate timed on its own, as the Liberty tables and sign-off time, it passes in both modes at SS and FF (setup +12.3 ps, hold +8.9 ps). In the place-and-route timer's own joint-input model, setup misses by 14.6 ps at SS inside the demod's equalizer, where the demod alone reads the same in that model.
- The top's band is at 32.8% utilization, because the demod's height sets the die height, and 46 logic cells sit in the channels.

## Building

The flow needs the tools in tools/README.rst (which also says which tool runs each step), the sign-off command `signoff`, OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts under $FLOW_HOME. build/ may be a link to a scratch folder.

| Command | Result |
|---|---|
| `make ci` | the test command (called by .ci/run): lock, design, bench, mutants and coverage at every level, the flow through detailed routing (and the top's routed ECO), the early sign-off, the floorplan check and equivalence, judged against signoff/pending |
| `make final-LEVEL` | synthesis to merged GDS of corr_slice, demod or flatfish |
| `make views-LEVEL` | a partition's abstract LEF and Liberty at SS, TT and FF |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each and the project's own checks |
| `make checks` | four-state simulation, loop latency, reset gate, scan shift, clock report, flat timing in both delay models (`flat-timing`, `flat-timing-tables`), the partitions' drop at the top (`check-partition-drop`) and the macro pin check, each with its bad-input case where it has one (scripts/) |
| `make eco-flatfish` | the routed top's timing repair (flow/eco.tcl), ahead of its final stage |
| `make handoff` | the hand-off views of every level in build/handoff/LEVEL/: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner, and SDC for each mode and corner written out resolved from the final database (doc/integration.rst) |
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
