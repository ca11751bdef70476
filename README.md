# Flatfish-DEMOD

Flatfish-DEMOD is the DVB-S2X superframe demodulator of a satellite terminal SoC, built in ASAP7 at 1.475 GHz. It takes the wanted carrier's timing-recovered symbols at one per cycle, finds the superframe, correlates the Walsh-Hadamard pilot fields of the 64 beams of its cluster in four hardened correlator slices, and returns up to six LLRs per symbol to the LDPC decoder and per-beam channel estimates to the return-link formatter. The top level (flatfish) holds superframe sync, the scramblers, the pilot broadcast, the estimate report and the AXI4-Lite registers, beside four copies of the correlator slice (corr_slice) and the demodulator partition (demod).

![flatfish, routed](doc/images/flatfish.png)

The picture is the routed top level of run top-final-1: the four slices (R0, MY, MX, R180), the demod on the east side, the band across the middle and the channels between them. The partitions are shown as their abstracts. doc/images/corr_slice.png and doc/images/demod.png show the partitions of runs slice-final-4 and demod-final-5. All three are drawn by `make image-LEVEL` (flow/image.tcl).

**Status: not signed off.** Every level is synthesized, placed, routed and merged to GDS at 677.9 ps, and the testbench passes all twelve runs. No level has a SIGNOFF PASS yet: the whole sign-off run of corr_slice failed ten checks, most of them on one naming fault of the flow's macro clock buffers, and the demod and the top have had no whole run. signoff/pending lists every known miss.

## Targets and results

Figures are from the commit that this README comes with, unless a run is named. Setup and hold are worst slacks over both modes at SS and FF, with 5% OCV and the specification's uncertainties. A figure that passes an SRAM macro rests on its typical-only timing view with a 10% derate and is an estimate.

| Target | Limit | corr_slice | demod | flatfish |
|---|---|---|---|---|
| core_clk setup, SS | 677.9 ps, 20 ps uncertainty | +20.7 ps (sign-off, slice-final-3) | +10.4 ps (flow, demod-final-5) | +14.4 ps (flow, top-final-1) |
| hold, FF | 8 ps uncertainty | +7.9 ps (sign-off, slice-final-3) | +5.7 ps (flow) | +4.9 ps (flow) |
| cfg_clk | 1355.8 ps, synchronous | not used | not used | met in the flow (top-final-1) |
| Port budgets | sym_ 280, llr_ 300, est_ 340, axi_ 600 ps | half period each way | half period each way | constraints pass the early sign-off; whole run not made |
| Carrier loop | at most 10 cycles | | 9 cycles (proportional), 10 (integral) | |
| SLVT share | at most 35% | 17.6% | 19.4% | 16.8% |
| Outline | 2:1, long side east-west | 187.92 x 112.32 um | 73.87 x 244.08 um | 505.98 x 252.99 um |
| Starting utilization | 60% slice, 62% demod | 59.9% | 61.9% | band 32.9% (open) |
| Channels | at most 12 um | | | 11.98 um |
| Routing layers | M1 to M6, top M1 to M7 | M6 | M6 | M7, 0 shapes on 2,636 reserved tracks |
| Static IR drop | 1.0% partition, 1.5% top | 1.05% (open) | not run | not run |
| Throughput | at least 1.4 Gbaud | | | 1.475 Gbaud (21,108 symbols in 21,108 cycles) |
| Placed cells | about 272,000 in all | 47,481 | 70,932 | 23,332, so 284,178 in all |

runs/runs.csv has every run, and the records beside it say what each one decided.

## What is closed and what is open

Closed: the specification and interface (doc/), the review table (doc/design_review.rst), the bit-exact reference model and its cases, the RTL of every unit at full size with DELAY_TAPS = 8, the testbench (twelve runs, 13 s), synthesis, floorplans, power grids, scan stitching, clock trees and routing at every level, the partitions' LEF and Liberty views, and equivalence of both partitions' final netlists with their RTL.

Open, each with its figure in signoff/pending:

- corr_slice: the flow's macro clock buffers share a name with a net, so the sign-off netlist does not read back (gatesim, equivalence, structure, crossings, power, IR and parasitics fail on it), 134 M4 spacing and width markers at the pin corner, one hold buffer's slew, and IR drop of 1.05%.
- demod and flatfish: mutants at 24 of 30 (85% needed), and no whole sign-off run yet.
- flatfish: the common clock-tree step does not yet hold the top's clock balance, so `make` stops the top after the tree; the routed top came from a copy of that step. The band is at 32.9% utilization because the demod sets the die height.
- Flat timing across the hierarchy, the scan shift simulation of the top and the runs/signoff.csv record have not run.

## Building

The flow needs the tools in tools/README.rst, the sign-off command `signoff`, OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts under $FLOW_HOME. build/ may be a link to a scratch folder.

| Command | Result |
|---|---|
| `make ci` | the test command (called by .ci/run): lock, design and bench at every level, the flow through detailed routing, the early sign-off, the floorplan check and equivalence, judged against signoff/pending |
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
