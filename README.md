# Flatfish-DEMOD

Flatfish-DEMOD is the DVB-S2X superframe demodulator of a satellite terminal SoC, built in ASAP7 at 1.475 GHz. It takes the wanted carrier's timing-recovered symbols at one per cycle, finds the superframe, correlates the Walsh-Hadamard pilot fields of the 64 beams of its cluster in four hardened correlator slices, and returns up to six LLRs per symbol to the LDPC decoder and per-beam channel estimates to the return-link formatter. The top level (flatfish) holds superframe sync, the scramblers, the pilot broadcast, the estimate report and the AXI4-Lite registers, beside four copies of the correlator slice (corr_slice) and the demodulator partition (demod).

![flatfish, routed](doc/images/flatfish.png)

The picture is the routed top level of run top-final-14. The four slices (R0, MY, MX, R180) and the demod on the east side are drawn as their abstracts, the band and the three channels are outlined in red, the top's cells are coloured by unit and the pins are labelled by interface prefix. doc/images/corr_slice.png and doc/images/demod.png show the partitions of runs slice-final-5 and demod-final-8 in the same way, with their SRAM macros. Only the registers keep their unit in the netlist's names, so every other cell takes the unit of most of its neighbours. flow/image.tcl and flow/image.py draw each level from its final DEF, and `make pictures` copies them here.

**Status: corr_slice, demod and the ECO revision's slice corr_slice_eco are signed off: `make signoff` from a clean clone at commit 6063b76 (24 December) rebuilt every level and gave SIGNOFF PASS at all three (28, 28 and 29 checks, with lock compared and the outline's die_area_um2 goals in); corr_slice_eco also passed `--release` at 1a52a49. Neither top is signed off, and only their drop analysis stands in the way: in the same run both tops passed every check that had ended when these figures were written (among them slack, clocks, sdc, electrical, equiv, rtl, lvs, drc, gatesim, bench, mutants and coverage), and their drop analysis, which earlier whole runs ended at 2.06% on VDD and 2.51% on VSS at u_slice0's centre node, was still running. That analysis draws a partition's whole current at one node at its centre, a fault of the command that signoff/pending lists (below).** Every level is synthesized, placed, routed and merged to GDS at 677.9 ps. The base figures below come from the runs that `make signoff` built and judged at 6063b76: slice-final-5 (the slice's layout is unchanged byte for byte since 2ecdf2a), demod-final-8 and top-final-14 (runs/signoff.csv). The top's timing figures come from `signoff run --only parasitics,slack,clocks` on scratch build eq-top-8, whose DEF and GDS equal top-final-14's byte for byte. Since the previous base (demod-final-7, top-final-12) the equalizer wires its constant bits (c4114f2), the top's routed stage handles the estimate link's clock gate and capture registers and keeps a wider hold margin (6e4da5b, 6063b76), and the top's placement keeps logic out of the demod channel (aedbb7b); flat timing now passes in both delay models (runs/equalizer_constant_flops.rst). A rebuild of the same commit gives every level's DEF, netlist and GDS byte for byte (`make check-rebuild`).

## Targets and results

Setup and hold are worst slacks over both modes at SS and FF, with 5% OCV and the specification's uncertainties. "Sign-off" marks a figure of a whole `signoff run`, "flow" one of the flow's own report. A figure that passes an SRAM macro rests on its typical-only timing view with a 10% derate and is an estimate. The RTL has been frozen since commit 36020e8, with two later changes: the top's scan chains run through the partitions (ba68d69, called for by the top's equivalence check), and the equalizer wires the bits that its carry-save tree leaves constant instead of registering them (c4114f2, called for by flat timing; runs/equalizer_constant_flops.rst).

| Target | Limit | corr_slice | demod | flatfish |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks (make signoff at 6063b76) | PASS, 28 checks (make signoff at 6063b76) | not signed off: in make signoff at 6063b76 every check that had ended passed, and the drop analysis (open, tool fault) was still running; the whole run of 7153cb7 on top-final-12 had passed 27 checks with ir open |
| core_clk setup, SS | 677.9 ps, 20 ps uncertainty | +18.4 ps (sign-off, slice-final-5) | +5.8 ps (sign-off, demod-final-8) | +8.0 ps (sign-off, top-final-14); the flow's own report reads -3.5 ps on the same est_ready path (signoff/pending) |
| hold, FF | 8 ps uncertainty | +8.9 ps (sign-off) | +12.2 ps (sign-off) | +10.0 ps (sign-off) |
| Placed setup, SS | -34 ps or better | +20.3 ps (placement) | +16.0 ps (placement) | +6.2 ps (placement) |
| cfg_clk | 1355.8 ps, synchronous | not used | not used | passes in the sign-off run |
| Port budgets and port clock skew | sym_ 280, llr_ 300, est_ 340, axi_ 600 ps; 5% of the period | pass | pass | pass in the sign-off run (the ECO stage balances the port registers' clocks) |
| Carrier loop | at most 10 cycles | | 9 (proportional), 10 (integral), scripts/loop_latency_check | |
| SLVT share | at most 35% | 12.0% | 18.6% | 6.7% |
| Outline | 2:1, long side east-west | 187.92 x 112.32 um | 84.67 x 248.40 um | 505.98 x 252.99 um |
| Die area (goal from the RTL freeze) | 21,210, 21,160 and 128,100 um2 | 21,107 um2 (sign-off) | 21,033 um2 (sign-off) | 128,008 um2 (outline, unchanged) |
| Starting utilization | 60% slice, 62% demod | 60.3% | 62.1% | band 32.4%, at most 60%, its size set by the outline (plan, Top level) |
| Channels | at most 12 um, plain | | | 11.98 um; the middle channel holds no cell, the demod channel 15 repeaters and no logic (runs/top_channels.rst) |
| Routing layers | M1 to M6, top M1 to M7 | M6 | M6 | M7, 0 nets on 2,636 reserved M7 tracks |
| Static IR drop | 1.0% partition, 1.5% top | 0.75% (sign-off) | 0.93% (sign-off) | open, fault of the command: 2.06% on VDD and 2.51% on VSS at u_slice0's centre node (sign-off, whole run from 7153cb7); 0.776% at the partitions' pins by scripts/partition_drop.py |
| Throughput | at least 1.4 Gbaud | | | 1.475 Gbaud (21,108 symbols in 21,108 cycles) |
| Placed cells | about 272,000 in all | 47,482 | 73,321 | 30,860, so 294,109 in all |
| Clock insertion, SS | about 200 ps in a partition | 248 to 262 ps, skew 14 ps | 231 to 254 ps, skew 23 ps | 538 to 572 ps, skew 34 ps (scripts/clock_report, top-final-14; port skew 24.0 ps in sign-off against 33.9) |
| Scan | full scan, 4 chains a partition, 8 + 1 at the top | 4 chains shift | 4 chains shift | 9 chains shift, 43,711 flops through the partitions (scripts/scan_shift_check) |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 (with the slice bench) | 28 of 30, 20 of 20 (27 of 30 where the proof of mutant 10 runs out of time, tb/README.rst) | 30 of 30, 19 of 20 |
| Flat timing across the hierarchy | no negative slack, both delay models | | | setup +1.6 ps at SS, hold +8.9 ps at FF, the same in both models (make flat-timing, flat-timing-tables) |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% |

runs/runs.csv has every run, and the records beside it say what each one decided. DELAY_TAPS is 8, set from the first synthesis (runs/synth_first.rst). The RTL and the hold, slew and ECO buffers have grown since, so the placed total is 8.1% over the planned 272,000; the top's last hold repair at 10 ps (6063b76) took it from 26,029 cells (top-final-13) to 30,860.

## The ECO revision

The functional ECO saturates the slice's superframe sums with convergent rounding and carries a sticky overflow flag in est_spare (doc/specification.rst, Superframe sums, ECO revision). Its RTL, model and test changes are a patch in eco/, and its layout is a scripted stage on the base's routed slice (runs/eco_slice.rst).

| Target | Limit | corr_slice_eco | flatfish_eco |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks (make signoff at 6063b76); `--release` PASS, 30 checks (1a52a49) | not signed off: in make signoff at 6063b76 every check that had ended passed, and the drop analysis (open, the base top's tool fault) was still running; the whole run of 2eeacc6 had failed on ir alone (2.06% on VDD, 2.51% on VSS at u_slice0's centre node); 1.475 Gbaud |
| Cells added or moved | at most 300 | 147 (128 added, 19 moved; 2 removed, 18 resized), by scripts/eco_cell_count and the goal in sign-off | 0 (the top's DEF is the base's) |
| core_clk setup, SS / hold, FF | as the base | +10.0 ps / +8.8 ps (sign-off) | +8.0 ps / +10.0 ps (sign-off, `--only parasitics,slack,clocks` on the build of make signoff at 6063b76; port skew 24.0 ps) |
| Equivalence with the patched RTL | proved | both proofs pass (`make lec-corr_slice_eco`) | |
| Scan | new flops on existing chains and clock leaves | 4 chains of 1679, 1679, 1678, 1681 flops shift; both new flops on an existing leaf | |
| ECO bench | directed overflow, rounding and flag cases | 12 of 12 runs pass, and the ECO cases fail on the base RTL; mutants 30 of 30 and 19 of 20 in the whole run, 30 of 30 and 20 of 20 with the revision's slice bench (`--only bench,mutants` at 1c16455) | |

The second layout (23 December) makes the carry-in, saturation and flag by hand in the base's own adder gates (flow/corr_slice_eco/patch.tcl): the carry-in replaces the bit-0 generate at the carry chain's start, and the overflow conditions are taken from the carry into bit 21, two majority gates ahead of the sign bit, so that no carry is rebuilt. The netlist update then brings only the rounding carries' 35 gates. The first layout (22 December) had taken synthesis's new adder in, and needed 831 cells (runs/eco_slice.rst).

## The top's drop analysis

Sign-off's drop analysis of the top draws each partition's whole current, from that partition's own run, at one M1 node at the instance's centre, which only the few M6 pin stripes crossing there feed. In the layout that current enters through about 10,000 M7 crossings over each partition's pins. With the partitions' runs in place the analysis reads 2.06% on VDD and 2.51% on VSS at u_slice0's centre (whole runs of both tops, 23 December), against the top's share of 1.5%, so signoff/pending lists it as a fault of the command (flatfish:ir:drop/*). The 0.44% of the 22 December run came from a run in which no partition run was in place, so no partition current was drawn at all. scripts/partition_drop.py (`make check-partition-drop`) stands in, with each partition's current drawn evenly from its pin crossings under the top's M7 straps: 0.776% at worst (VSS, at u_slice3's south edge), and it fails on the sparse feed points of tests/cases/partition_drop. The analysis also sets the length of a top's whole run, at about half a second to a second for each of the 32,050 feed points (runs/top_drop_time.rst).

## What is closed and what is open

Closed: the specification and interface of both revisions (doc/), the review table with the changes made during closure (doc/design_review.rst), the bit-exact reference model and its cases, the RTL of every unit at full size, the testbench (twelve runs, 100% line and branch coverage) and a slice bench of its own, synthesis, floorplans with a plain middle channel, power grids, scan chains through the partitions, clock trees, routing with no router violation, the routed ECO stage of the top, equivalence of every level's final netlist with its RTL, the merged GDS, the hand-off views of both revisions (`make handoff`), the ECO revision's RTL, bench and layout stage with 147 cells added or moved, flat timing of the whole hierarchy in both delay models, and the sign-off of corr_slice, demod and corr_slice_eco.

Open, each with its figure and cause in signoff/pending:

- flatfish and flatfish_eco: not signed off, because sign-off's drop analysis draws each partition's current at one node at its centre (flatfish:ir:drop/* and flatfish_eco:ir:drop/* in signoff/pending, a fault of the command). scripts/partition_drop.py stands in, at 0.776%. Release 1.0 is therefore not made (runs/release.rst).
- The top's own final report reads -3.5 ps on est_ready to u_estimate_report.read_pointer[2], where sign-off reads +8.0 ps on the same layout: each counts the estimate link's input budget from its own reference register (flow/flatfish/setup in signoff/pending, which CI's flow gate judges). The path crosses the plain middle channel from the north edge, and its capture registers can move later only within the port-skew bound (runs/equalizer_constant_flops.rst).
- The demod channel holds 15 repeaters of the nets that pass the demod to channel 3, and no logic (runs/top_channels.rst).
- The top's last hold repair keeps 10 ps, which took its cell count from 26,029 to 30,860 and the placed total to 8.1% over the planned 272,000 (runs/equalizer_constant_flops.rst); a repair aimed at the AXI inputs alone was not tried.
- Mutant survivors: demod 23 and flatfish 108 differ from the design only under inputs that the specification leaves undefined, and are argued, not killed, in tb/README.rst.
- `make signoff` takes about six hours, nearly all of it two cores in the tops' drop analysis: from a clean clone at 450f37c (the base before the equalizer fix) it ran 21,459 s (5 h 57 min) to its end on a machine busy with other runs, the tops ending SIGNOFF OPEN on the drop analysis alone and the own checks failing only on that commit's flat-timing miss; the run at 6063b76 was still in the tops' drop analysis when these figures were written (runs/release.rst, runs/top_drop_time.rst).

## Building

The flow needs the tools in tools/README.rst (which also says which tool runs each step), the sign-off command `signoff`, OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts under $FLOW_HOME. build/ may be a link to a scratch folder.

| Command | Result |
|---|---|
| `make ci` | the test command (called by .ci/run): lock, design, bench, mutants and coverage at every level, the flow through detailed routing (and the top's routed ECO), the early sign-off, the floorplan check and equivalence, judged against signoff/pending; levels run side by side. From a clean clone at commit 6063b76, with `env -i` (no HOME but a PATH) and THREADS=3, `.ci/run` took 913 s on the 15-core machine beside other runs, and its flow gate failed only on the top's own setup figure, which 9612be1 lists in signoff/pending (the gate then reads `FLOW GATE PASS: 0 unlisted misses` on that build); 801 s and a pass at 297a35c |
| `make final-LEVEL` | synthesis to merged GDS of corr_slice, demod or flatfish |
| `make views-LEVEL` | a partition's abstract LEF and Liberty at SS, TT and FF |
| `make signoff` | every level of both revisions from a clean checkout to GDS, then `signoff run` with `--record` on the three partitions side by side and on the two tops together, then the project's own checks and the ECO's cell count. From a clean clone at 6063b76 on 24 December the rebuild took 522 s and the three partitions' runs 1,272 s (all three SIGNOFF PASS); the tops passed every check but the drop analysis in 34 minutes more, and that analysis was still running when these figures were written (runs/release.rst). `make checks` on that build passes every check |
| `make checks` | four-state simulation, loop latency, reset gate, scan shift, clock report, flat timing in both delay models (`flat-timing`, `flat-timing-tables`), the partitions' drop at the top (`check-partition-drop`) and the macro pin check, each with its bad-input case where it has one (scripts/); `make check-rebuild REBUILD=FOLDER` compares a second build of the same commit with this one (DEF, netlist and GDS of every level byte for byte; the GDS merge writes no dates since 3e842ab) |
| `make eco-src eco-bench` | the ECO revision's sources (eco/slice_saturation.patch applied to a copy in build/eco_src) and its testbench; `eco-bench-base-rtl` shows the ECO cases failing on the base RTL |
| `make final-corr_slice_eco`, `final-flatfish_eco` | the ECO revision's slice, laid out on the base's routed database (flow/corr_slice_eco/), and the base top merged with it; `make check-eco-cell-count` counts the cells added or moved (at most 300) |
| `make eco-flatfish` | the routed top's timing repair (flow/eco.tcl), ahead of its final stage |
| `make handoff` | the hand-off views of every level of both revisions in build/handoff/NAME/: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner, and SDC for each mode and corner written out resolved from the final database (doc/integration.rst) |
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
