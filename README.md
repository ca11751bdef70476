# Flatfish-DEMOD

Flatfish-DEMOD is the DVB-S2X superframe demodulator of a satellite terminal SoC, built in ASAP7 at 1.475 GHz. It takes the wanted carrier's timing-recovered symbols at one per cycle, finds the superframe, correlates the Walsh-Hadamard pilot fields of the 64 beams of its cluster in four hardened correlator slices, and returns up to six LLRs per symbol to the LDPC decoder and per-beam channel estimates to the return-link formatter. The top level (flatfish) holds superframe sync, the scramblers, the pilot broadcast, the estimate report and the AXI4-Lite registers, beside four copies of the correlator slice (corr_slice) and the demodulator partition (demod).

![flatfish, routed](doc/images/flatfish.png)

The picture is the routed top level of run top-final-3: the four slices (R0, MY, MX, R180), the demod on the east side, the band across the middle and the channels between them, with the partitions shown as their abstracts. doc/images/corr_slice.png and doc/images/demod.png show the partitions of runs slice-final-4 and demod-final-5. All three are drawn by flow/image.tcl (`make image-LEVEL`).

**Status: not signed off.** Every level is synthesized, placed, routed and merged to GDS at 677.9 ps, and the testbench passes all twelve runs. No level has a SIGNOFF PASS yet. The whole sign-off runs (runs/signoff_first.rst) gave corr_slice 24 passed checks with DRC failing at the history macros' pins, demod 26 passed checks with mutants one short of the bar, and the top failures in equivalence on its rewired partition scan inputs and in static IR drop, besides three failures whose fixes are committed but have not had a whole run. signoff/pending lists every known miss with its figure.

## Targets and results

Figures come from the runs named, on the RTL frozen at commit 36020e8. Setup and hold are worst slacks over both modes at SS and FF, with 5% OCV and the specification's uncertainties. "Sign-off" marks a figure of a whole `signoff run`, "flow" one of the flow's own report. A figure that passes an SRAM macro rests on its typical-only timing view with a 10% derate and is an estimate.

| Target | Limit | corr_slice | demod | flatfish |
|---|---|---|---|---|
| core_clk setup, SS | 677.9 ps, 20 ps uncertainty | +39.8 ps (sign-off, slice-final-4) | +16.8 ps (sign-off, demod-final-5) | +9.0 ps (flow, top-final-3); sign-off -72.6 ps on scan_in in functional mode, since cut |
| hold, FF | 8 ps uncertainty | +8.3 ps (sign-off) | +5.7 ps (sign-off) | +5.3 ps (flow) |
| Placed setup, SS | -34 ps or better | +19.6 ps (placement of slice-final-4) | +17.1 ps (placement of demod-final-5) | +31.6 ps (top-place-2) |
| cfg_clk | 1355.8 ps, synchronous | not used | not used | met in the flow |
| Port budgets | sym_ 280, llr_ 300, est_ 340, axi_ 600 ps | half period each way | half period each way | early sign-off passes; slack of the whole run fails only on scan_in |
| Carrier loop | at most 10 cycles | | 9 (proportional), 10 (integral), scripts/loop_latency_check | |
| SLVT share | at most 35% | 17.6% | 19.4% | 4.1% |
| Outline | 2:1, long side east-west | 187.92 x 112.32 um | 84.67 x 248.40 um | 505.98 x 252.99 um |
| Starting utilization | 60% slice, 62% demod | 60.3% | 62.4% | band 32.9% (open) |
| Channels | at most 12 um | | | 11.98 um |
| Routing layers | M1 to M6, top M1 to M7 | M6 | M6 | M7, 0 shapes on 2,636 reserved tracks |
| Static IR drop | 1.0% partition, 1.5% top | 1.05% (sign-off, open) | passes (sign-off) | 5.27% VDD, 6.24% VSS (sign-off, open) |
| Throughput | at least 1.4 Gbaud | | | 1.475 Gbaud (21,108 symbols in 21,108 cycles) |
| Placed cells | about 272,000 in all | 47,481 | 70,932 | 24,231, so 285,087 in all |
| Clock insertion, SS | about 200 ps in a partition | 212 to 231 ps, skew 18 ps | 243 to 264 ps, skew 21 ps | 447 to 481 ps, skew 34 ps (runs/clock_tree.rst) |
| Scan | full scan, 4 chains a partition, 8 + 1 at the top | 4 chains shift | 4 chains shift | 9 chains shift, 43,907 flops (scripts/scan_shift_check) |
| Mutants | 85% of 30, 70% of 20 | pass | 25 of 30 (open) | pass |
| Coverage | 90% of lines and branches | pass | pass | 100% and 100% |

runs/runs.csv has every run, and the records beside it say what each one decided. DELAY_TAPS is 8, set from the first synthesis (runs/synth_first.rst). The RTL has grown since, so the placed total is 4.8% over the planned 272,000.

## What is closed and what is open

Closed: the specification and interface (doc/), the review table (doc/design_review.rst), the bit-exact reference model and its cases, the RTL of every unit at full size, the testbench (twelve runs, 12 s, 100% line and branch coverage), synthesis, floorplans, power grids, scan stitching, clock trees and routing at every level with no router violation, the partitions' LEF and Liberty views, and equivalence of both partitions' final netlists with their RTL. The RTL is frozen at commit 36020e8: a later RTL change names the report, review case or failing test that calls for it.

Open, each with its figure in signoff/pending:

- corr_slice: M4 spacing and width markers at the history macros' pins (DRC), one hold buffer's slew, IR drop of 1.05%.
- demod: mutants at 25 of 30.
- flatfish: equivalence and the RTL comparison on the 16 partition scan inputs that the chain stitching rewires (the fix is to concatenate the partitions' chains in the RTL); static IR drop of 5.3% and 6.2% against 1.5%, from single-width M7 straps; a whole sign-off run with the committed fixes for unread AXI bits, a crossing entry and the scan_in setup path; the band at 32.9% utilization, because the demod sets the die height; 65 logic cells in the channel beside the demod.
- Every level: the runs/signoff.csv record, written only by a whole run with --record.
- Flat timing across the hierarchy (runs/flat_timing.rst): hold -6.1 ps at FF inside the demod, which holds +5.7 ps alone, and setup -0.9 ps at SS from est_ready to the report's output clock gate.
- The partitions' databases come from runs slice-final-4 and demod-final-5. The committed flow has changed since only in the clock step's hook for the top's cfg_clk balance, which does not act on a partition, and the partitions have not been rebuilt from it.

## Building

The flow needs the tools in tools/README.rst, the sign-off command `signoff`, OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts under $FLOW_HOME. build/ may be a link to a scratch folder.

| Command | Result |
|---|---|
| `make ci` | the test command (called by .ci/run): lock, design, bench, mutants and coverage at every level, the flow through detailed routing, the early sign-off, the floorplan check and equivalence, judged against signoff/pending |
| `make final-LEVEL` | synthesis to merged GDS of corr_slice, demod or flatfish |
| `make views-LEVEL` | a partition's abstract LEF and Liberty at SS, TT and FF |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each and the project's own checks |
| `make checks` | four-state simulation, loop latency, scan shift, clock report and flat timing (scripts/) |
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
