# Flatfish-DEMOD

Flatfish-DEMOD is the DVB-S2X superframe demodulator of a satellite terminal SoC, built in ASAP7 at 1.475 GHz. It takes the wanted carrier's timing-recovered symbols at one per cycle, finds the superframe, correlates the Walsh-Hadamard pilot fields of the 64 beams of its cluster in four hardened correlator slices, and returns up to six LLRs per symbol to the LDPC decoder and per-beam channel estimates to the return-link formatter. The top level (flatfish) holds superframe sync, the scramblers, the pilot broadcast, the estimate report and the AXI4-Lite registers, beside four copies of the correlator slice (corr_slice) and the demodulator partition (demod).

![flatfish, routed](doc/images/flatfish.png)

The picture is the routed top level of run top-final-17. The four slices (R0, MY, MX, R180) and the demod on the east side are drawn as their abstracts, the band and the three channels are outlined in red, the top's cells are coloured by unit and the pins are labelled by interface prefix. doc/images/corr_slice.png and doc/images/demod.png show the partitions of runs slice-final-5 and demod-final-12 in the same way, with their SRAM macros. Only the registers keep their unit in the netlist's names, so every other cell takes the unit of most of its neighbours. flow/image.tcl and flow/image.py draw each level from its final DEF, and `make pictures` copies them here.

**Status: the RTL repairs of 24 December are laid out, and every partition is signed off on them. corr_slice and corr_slice_eco gave SIGNOFF PASS in whole `signoff run --record` runs at commit 66a962b (28 and 29 checks; the slice's layout has not changed since), and the demod's second layout, demod-final-12, gave SIGNOFF PASS in a whole run at 5588502 (28 checks, with lock compared and the outline's die_area_um2 goal in). Neither top is signed off. On top-final-17 at 5588502 each top passed every check but the drop analysis in one `signoff run --only` of all the others (28 and 29 checks, SIGNOFF PARTIAL), and the drop analysis, run on its own, read 3.94% on VDD in its first solver pass, the fault of the command that signoff/pending lists. Whole runs of both tops from f9323c6 (25 December, the same design files as this commit) passed every check that ran beside the drop analysis (26 and 27), whose solver passes read 3.94% and 2.06% on VDD and 5.25% and 2.51% on VSS at u_slice0's and u_slice2's centre nodes, as on top-final-12, and had not ended when the runs were stopped at the end of the working session (runs/top_drop_time.rst); second whole runs on the same layouts from 618cbc1 the same day read the same figures, 2.51% on VSS at flatfish in its last solver pass at 12:14, and were stopped 5 h 35 min in, before the analysis ended. Flat timing of the hierarchy has no negative slack in either delay model (hold +0.5 ps at FF).** Every level is synthesized, placed, routed and merged to GDS at 677.9 ps. The figures below come from slice-final-5 (the slice's layout is unchanged byte for byte since 2ecdf2a, and its rebuild at 66a962b gives the same DEF and GDS), demod-final-12 and top-final-17, whose merged GDS holds demod-final-12 (runs/runs.csv, runs/signoff.csv, runs/repaired_rtl_layout.rst). The repairs bring the reference scrambler's Q branch and the SOSF of EN 302 307-1 and EN 302 307-2 (with the SOSF index in SOSF_INDEX), keep a history read through a core reset, refuse a COMMIT whose header would cut the report window of the running superframe, let the demod drain its pipeline during input pauses, and give the pilot broadcast's ramp the carrier frequency measured over the previous superframe. The scripts of the earlier ECO stages (the top's routed stage in flow/eco.tcl and the ECO revision's slice stage in flow/corr_slice_eco/) are all still part of the build, so no script was retired.

## Targets and results

Setup and hold are worst slacks over both modes at SS and FF, with 5% OCV and the specification's uncertainties. "Sign-off" marks a figure of a whole `signoff run` (at the tops, of the run of every check but the drop analysis), "flow" one of the flow's own report. A figure that passes an SRAM macro rests on its typical-only timing view with a 10% derate and is an estimate. The RTL was frozen at commit 36020e8 and has three later changes: the top's scan chains run through the partitions (ba68d69, called for by the top's equivalence check), the equalizer wires the bits that its carry-save tree leaves constant instead of registering them (c4114f2, runs/equalizer_constant_flops.rst), and the repairs of 24 December in the demod and the top (merged at 1c7a78e and before).

| Target | Limit | corr_slice | demod | flatfish |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks (whole run at 66a962b) | PASS, 28 checks (whole run at 5588502) | not signed off: every other check passed at 5588502 (28, drc, lvs, levels, slack, clocks, equiv, gatesim, bench, mutants and coverage among them), and the drop analysis is open (fault of the command); the whole run from f9323c6 (25 December) read 2.06% on VDD and 2.51% on VSS in its last solver passes (limit 1.5%) and was stopped before it ended |
| core_clk setup, SS | 677.9 ps, 20 ps uncertainty | +18.4 ps (sign-off, slice-final-5) | +12.7 ps (sign-off, demod-final-12) | +3.2 ps (sign-off, top-final-17, est_ready to the estimate report's output gate); +3.9 ps in the flow's own report |
| hold, FF | 8 ps uncertainty | +8.9 ps (sign-off) | +11.4 ps (sign-off) | +12.1 ps (sign-off) |
| Placed setup, SS | -34 ps or better | +20.3 ps (placement) | +15.3 ps (placement) | -6.6 ps (placement) |
| cfg_clk | 1355.8 ps, synchronous | not used | not used | passes in the sign-off run |
| Port budgets and port clock skew | sym_ 280, llr_ 300, est_ 340, axi_ 600 ps; 5% of the period | pass | pass | pass in the sign-off run (the ECO stage balances the port registers' clocks) |
| Carrier loop | at most 10 cycles | | 9 (proportional), 10 (integral), scripts/loop_latency_check; the loop steps once for each symbol whatever the gaps | |
| SLVT share | at most 35% | 12.0% | 13.9% | 5.5% |
| Outline | 2:1, long side east-west | 187.92 x 112.32 um | 84.67 x 248.40 um | 505.98 x 252.99 um |
| Die area (goal from the RTL freeze) | 21,210, 21,160 and 128,100 um2 | 21,107 um2 (sign-off) | 21,033 um2 (sign-off) | 128,008 um2 (outline, unchanged) |
| Starting utilization | 60% slice, 62% demod | 60.3% | 63.8% (core margin 0.81 um) | band 32.6%, at most 60%, its size set by the outline (plan, Top level) |
| Channels | at most 12 um, plain | | | 11.98 um; the middle channel holds no cell, the demod channel 15 repeaters and no logic (scripts/check_floorplan.tcl on top-final-17) |
| Routing layers | M1 to M6, top M1 to M7 | M6 | M6 | M7, 0 nets on 2,636 reserved M7 tracks |
| Static IR drop | 1.0% partition, 1.5% top | 0.75% (sign-off) | 0.85% (sign-off) | open, fault of the command (signoff/pending): `--only ir` on top-final-17 read 3.94% on VDD in its first solver pass, and the whole run of 25 December 2.06% on VDD and 2.51% on VSS in later passes; 0.775% at the partitions' pins by scripts/partition_drop.py |
| Throughput | at least 1.4 Gbaud | | | 1.475 Gbaud (21,108 symbols in 21,108 cycles) |
| Placed cells | about 272,000 in all | 47,482 | 74,681 | 27,124, so 291,733 in all |
| Clock insertion, SS | about 200 ps in a partition | 248 to 262 ps, skew 14 ps | 251 to 270 ps, skew 20 ps | 629 to 675 ps, skew 26 ps on core_clk (scripts/clock_report, top-final-17; port skew 8.3 ps in sign-off against 33.9) |
| Scan | full scan, 4 chains a partition, 8 + 1 at the top | 4 chains shift | 4 chains shift | 9 chains shift, 44,224 flops through the partitions (scripts/scan_shift_check) |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 (with the slice bench) | 26 of 30, 18 of 20 (survivors in tb/README.rst) | 29 of 30, 17 of 20 (survivors in tb/README.rst) |
| Flat timing across the hierarchy | no negative slack, both delay models | | | pass: joint-input model setup +4.7 ps at SS, hold +0.5 ps at FF (make flat-timing); tables model +6.6 ps and +8.9 ps (make flat-timing-tables), on sign-off's parasitics of demod-final-12 and top-final-17 |
| Coverage | 90% of lines and branches | 100%, 100% | 99.7%, 99.5% (646 of 648 lines, 220 of 221 branches) | 99.9%, 99.8% (1,492 of 1,494, 502 of 503) |

runs/runs.csv has every run, and the records beside it say what each one decided. DELAY_TAPS is 8, set from the first synthesis (runs/synth_first.rst). The RTL and the hold, slew and ECO buffers have grown since, so the placed total is 7.3% over the planned 272,000. The demod's drain and frequency measurement added about 1,400 cells (74,681 against 73,321 at demod-final-8). Its clock leaves now take 40 registers, which keeps its tree at six levels, and its core margin is three rows, which holds its start within 62% +- 2 in the same outline (runs/repaired_rtl_layout.rst).

## The ECO revision

The functional ECO saturates the slice's superframe sums with convergent rounding and carries a sticky overflow flag in est_spare (doc/specification.rst, Superframe sums, ECO revision). Its RTL, model and test changes are a patch in eco/, and its layout is a scripted stage on the base's routed slice (runs/eco_slice.rst).

| Target | Limit | corr_slice_eco | flatfish_eco |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks (whole run at 66a962b); `--release` passed 30 checks at 1a52a49, before the repairs | not signed off: every other check passed at 5588502 (29), and the drop analysis is open (the base top's tool fault); the whole run from f9323c6 (25 December) read 2.06% on VDD and 5.26% on VSS in its solver passes and was stopped before it ended |
| Cells added or moved | at most 300 | 147 (128 added, 19 moved; 2 removed, 18 resized), by scripts/eco_cell_count and the goal in sign-off | 0 (the top's DEF is the base's) |
| core_clk setup, SS / hold, FF | as the base | +10.0 ps / +8.8 ps (sign-off) | +3.2 ps / +12.1 ps (sign-off, the top's DEF is the base's) |
| Equivalence with the patched RTL | proved | both proofs pass (`make lec-corr_slice_eco`) | |
| Scan | new flops on existing chains and clock leaves | 4 chains of 1679, 1679, 1678, 1681 flops shift; both new flops on an existing leaf | |
| ECO bench | directed overflow, rounding and flag cases | 12 of 12 runs pass (`make eco-bench` on the repaired RTL), and every run that checks a report fails on the base RTL (`make eco-bench-base-rtl`); mutants 30 of 30 and 20 of 20 in the whole run at 66a962b | |

The second layout (23 December) makes the carry-in, saturation and flag by hand in the base's own adder gates (flow/corr_slice_eco/patch.tcl): the carry-in replaces the bit-0 generate at the carry chain's start, and the overflow conditions are taken from the carry into bit 21, two majority gates ahead of the sign bit, so that no carry is rebuilt. The netlist update then brings only the rounding carries' 35 gates. The first layout (22 December) had taken synthesis's new adder in, and needed 831 cells (runs/eco_slice.rst).

## The top's drop analysis

Sign-off's drop analysis of the top draws each partition's whole current, from that partition's own run, at one M1 node at the instance's centre, which only the few M6 pin stripes crossing there feed. In the layout that current enters through about 10,000 M7 crossings over each partition's pins. With the partitions' runs in place the analysis reads 2.06% on VDD and 2.51% on VSS at u_slice0's centre (whole runs of both tops, 23 December), against the top's share of 1.5%, so signoff/pending lists it as a fault of the command (flatfish:ir:drop/*). The 0.44% of the 22 December run came from a run in which no partition run was in place, so no partition current was drawn at all. scripts/partition_drop.py (`make check-partition-drop`) stands in, with each partition's current drawn evenly from its pin crossings under the top's M7 straps: 0.776% at worst (VSS, at u_slice3's south edge), and it fails on the sparse feed points of tests/cases/partition_drop. The analysis also sets the length of a top's whole run, at about half a second to a second for each of the 32,050 feed points (runs/top_drop_time.rst).

## What is closed and what is open

Closed: the specification and interface of both revisions (doc/), with the LLR latency derived stage by stage (interface description, LLR latency), the review table with the changes made during closure (doc/design_review.rst), the bit-exact reference model and its cases, the RTL of every unit at full size with the repairs of 24 December, the testbench (twelve runs within sign-off's limit, at least 99.5% line and branch coverage at every level, three more runs played by name) and a slice bench of its own, synthesis, floorplans with a plain middle channel, power grids, scan chains through the partitions, clock trees, routing with no router violation, the routed ECO stage of the top, equivalence of every level's final netlist with its RTL, the merged GDS, the hand-off views of both revisions (`make handoff`), the ECO revision's RTL, bench and layout stage with 147 cells added or moved, the sign-off of corr_slice, demod and corr_slice_eco on the repaired RTL, and flat timing of the hierarchy in both delay models.

Open, each with its figure and cause in signoff/pending or tb/README.rst:

- flatfish and flatfish_eco: not signed off. On top-final-17 at 5588502 every check but the drop analysis passed, and the drop analysis draws each partition's current at one node at its centre (flatfish:ir:drop/* and flatfish_eco:ir:drop/* in signoff/pending, a fault of the command, 3.94% on VDD in the first solver pass, then 2.06% on VDD and 2.51% on VSS in the two whole runs of 25 December, both stopped before the analysis ended). scripts/partition_drop.py stands in, at 0.775%.
- Release 1.0 is not made, because the tops are not signed off (runs/release.rst).
- The demod channel holds 15 repeaters of the nets that pass the demod to channel 3, and no logic (runs/top_channels.rst).
- Mutant survivors: demod 9, 10, 12, 13, 96 and 98 and the top's 13, 90, 94 and 110 are argued in tb/README.rst, each either equivalent or shown only by an undefined input. The demod passes the bars at 26 of 30 and 18 of 20, and the first bar needs 26, so one more survivor there fails it.
- `make signoff` has not been run in one piece on the repaired RTL. It takes about six hours, nearly all of it two cores in the tops' drop analysis (runs/top_drop_time.rst).

The top's setup margin at sign-off is thin: +3.2 ps on est_ready to the estimate report's output gate, the same path that gave +10.8 ps on top-final-15. The gate is clocked 148 ps ahead of the port registers that the input budget counts from (139 ps on top-final-15), and its data path is 123 ps (127 ps), both at SS in sign-off's reports.

## Building

The flow needs the tools in tools/README.rst (which also says which tool runs each step), the sign-off command `signoff`, OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts under $FLOW_HOME. build/ may be a link to a scratch folder.

| Command | Result |
|---|---|
| `make ci` | the test command (called by .ci/run): lock, design, bench, mutants and coverage at every level, the runs played by name (`bench-extra`: ramp, scrambler and sosf), the flow through detailed routing (and the top's routed ECO), the early sign-off, the floorplan check and equivalence, judged against signoff/pending; levels run side by side. From a clean clone at ae25f71, with `env -i` (an empty HOME and a PATH) and THREADS=3 (the default), `.ci/run` passed in about 1,080 s (`FLOW GATE PASS: 0 unlisted misses`), with the demod's starting utilization passing at 63.8% |
| `make final-LEVEL` | synthesis to merged GDS of corr_slice, demod or flatfish |
| `make views-LEVEL` | a partition's abstract LEF and Liberty at SS, TT and FF |
| `make signoff` | every level of both revisions from a clean checkout to GDS, then `signoff run` with `--record` on the three partitions side by side and on the two tops together, then the project's own checks and the ECO's cell count. Not run in one piece on the repaired RTL: its steps were run one by one on the build of 66a962b (partitions' whole runs 1,306 to 1,646 s side by side, runs/release.rst) |
| `make checks` | four-state simulation, loop latency, reset gate, scan shift, clock report, flat timing in both delay models (`flat-timing`, `flat-timing-tables`), the partitions' drop at the top (`check-partition-drop`) and the macro pin check, each with its bad-input case where it has one (scripts/); `make check-rebuild REBUILD=FOLDER` compares a second build of the same commit with this one (DEF, netlist and GDS of every level byte for byte; the GDS merge writes no dates since 3e842ab) |
| `make eco-src eco-bench` | the ECO revision's sources (eco/slice_saturation.patch applied to a copy in build/eco_src) and its testbench; `eco-bench-base-rtl` shows the ECO cases failing on the base RTL |
| `make final-corr_slice_eco`, `final-flatfish_eco` | the ECO revision's slice, laid out on the base's routed database (flow/corr_slice_eco/), and the base top merged with it; `make check-eco-cell-count` counts the cells added or moved (at most 300) |
| `make eco-flatfish` | the routed top's timing repair (flow/eco.tcl), ahead of its final stage |
| `make handoff` | the hand-off views of every level of both revisions in build/handoff/NAME/: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner, and SDC for each mode and corner written out resolved from the final database (doc/integration.rst) |
| `make sources-flatfish` | the SoC's feed points for the drop analysis, from the top's floorplan into signoff/flatfish_sources.toml |
| `scripts/run_bench.sh` | the testbench in Verilator, one run per plusargs entry, or the runs named (a name outside the list plays that case folder, as `make bench-extra` does) |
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
