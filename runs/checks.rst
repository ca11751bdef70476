Project checks
==============

The sign-off command does not measure every target of the specification. Six scripts under ``scripts/`` cover the rest: unknown control outputs after reset, the carrier loop's latency, a reset that meets closed clock gates, scan shifting, clock insertion and skew, and flat timing across the hierarchy. Each runs from the repository root through a target of ``scripts/checks.mk``, writes under ``build/checks/`` and prints one line. A check that fails, or cannot run because a tool, file or report section is missing, a line cannot be parsed, or a tool crashes or times out, exits non-zero with a one-line reason. The simulator and timer commands come from ``tools/checks.mk`` (see ``tools/``).

=========================  =========================  ==================================================
Script                     Target                     Passes when
=========================  =========================  ==================================================
``fourstate_check``        ``check-fourstate``        no control output of the top RTL is unknown from the cycle after reset ends
``loop_latency_check``     ``check-loop-latency``     an error reaches the derotator 9 cycles later through the proportional path and 10 through the integrator
``reset_gate_check``       ``check-reset-gate``       the carrier loop's integrator is cleared by a reset that comes while no symbol arrives
``scan_shift_check``       ``check-scan-LEVEL``       every chain shifts a pattern through in exactly as many cycles as it has flops, and every scan flop is on a chain
``clock_report``           ``clock-report-LEVEL``     every register and macro clock pin is reached by a clock
``flat_timing``            ``flat-timing``            setup and hold slack are not negative in either mode at SS and FF
=========================  =========================  ==================================================

``make checks`` runs them all. Each target takes further options in a variable of its own (``FOURSTATE_OPTIONS``, ``LOOP_LATENCY_OPTIONS``, ``SCAN_OPTIONS``, ``CLOCK_OPTIONS``, ``FLAT_OPTIONS``), and the inputs of the layout checks can be named with ``SCAN_NETLISTS_LEVEL`` and ``FLAT_SIGNOFF_LEVEL``.

Four-state simulation
---------------------

``tests/fourstate_tb.sv`` runs the top-level RTL in four states with the macro models of ``models/`` and the kit's clock gate model, read in place through ``tests/icg_cell.sv``. Both resets are held low for 16 cfg_clk cycles and released together. The design's assertions are switched off until both resets have reached the logic, because its internal reset is unknown before that.

The stimulus is legal and random. Symbols are random until the workload case's stream starts at cycle 800, and the case's register writes are issued at their cycles. AXI4-Lite reads of random addresses (unmapped ones included), random bready and rready, est_ready high three cycles in four, and credits returned 2 to 9 cycles after each LLR word run throughout. In 8,000 cycles the run locks, sends 2,501 LLR words and one full report of 514 words, and completes 501 reads.

From the cycle after each domain leaves reset, every core_clk cycle is checked for unknown bits on llr_valid, llr_bits, llr_sof, est_valid, est_last and scan_out, and on axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid and axi_rresp. llr_data, est_data and axi_rdata are checked while their valid is high.

The check covers power-up only, with both resets together. Reset of one domain in mid-traffic is left to the top-level testbench. RTL simulation can hide an unknown behind an if or case statement, so a pass does not prove the netlist clean.

Carrier loop latency
--------------------

``tests/loop_latency_tb.sv`` drives the demod RTL at its pins, one symbol a cycle, with a marked header symbol, 48 QPSK data symbols and 32 trailing pilots. The equalizer holds tap 0 at 1.0. Every data symbol sits in the middle of its decision bin, so the phase error is exactly zero and the loop rests. Two copies of the demod receive the same stream, except that data symbol 24 is turned by 30 degrees in the second copy. Their LLRs must be equal for every data symbol before 24 + 9, except symbol 24 itself, and must differ at 24 + 9.

Each path is measured alone in a pair of its own. KP_SHIFT 0 with KI_SHIFT 23 opens only the proportional path, which must show the change at 24 + 9. KP_SHIFT 15 with KI_SHIFT 0 opens only the integrator, which must show it at 24 + 10, because the proportional share of 19 LSBs stays below the sine table's step of 2^15.

The latency is counted in symbols, which equals cycles in an unbroken stream. With gaps, an error waits in the demod's error queue for the symbol that takes it, and each idle cycle adds one cycle to the loop.

Reset with the clock gates closed
---------------------------------

``tests/reset_gate_tb.sv`` drives the demod RTL at its pins with 40 QPSK data symbols turned by 30 degrees, so the integrator leaves zero (0x0A87C8). stat_freq shows it at the second of two marked symbols that each open a span of header symbols, because such a span steps by the integrator alone. The stream then stops for 60 cycles, so every stage's clock gate is closed, and ctl_reset is raised for 6 cycles. After it, the two marked spans must show an integrator of exactly zero. A copy of the RTL whose loop gates lacked the reset term, under ``build/checks/faults/reset_gate``, failed with ``reset_gate_check: FAIL the integrator kept xxxxxx through the reset``. The check looks at the integrator only, through stat_freq.

Scan shift
----------

``scan_shift_check`` reads the level's stitched netlist, and at the top the partitions' netlists after it. It follows each chain from scan_in[c] through buffers, inverters, scan flops and partition instances to scan_out[c], and counts its flops and inversions. A chain that stops, forks, loops or ends on another output fails before simulation, and so does a scan flop that is on no chain.

``tests/scan_shift_tb.sv`` then shifts a random stream through every chain at 10 ns with scan_en high, every clock port on the shift clock, resets inactive and all other inputs low. The cells are simulated with the kit's models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` without timing, and a copy of the netlist under ``build/checks/scan/`` names the RVT twin of every LVT and SLVT cell, because the kit has models for RVT cells only. The stream must reappear at scan_out after exactly the chain's flop count, with the chain's polarity.

Only buffers, inverters and the top's scan_out gates (an AND with scan_en that holds each scan output low outside shift mode) are followed between chain elements. On the routed top (top-final-3) with the partitions' final netlists the nine chains of 4,663, 6,207, 4,662, 6,207, 4,663, 6,207, 4,662, 6,207 and 429 flops shift through. Capture is not simulated.

Clock report
------------

``clock_report`` reads a level's DEF with the kit's LEFs and SS Liberty, the level's functional SDC and its SPEF (without a SPEF, parasitics are estimated from placement with the flow's clock wire layer). The SDC's derates are taken off, so the figures are nominal. It reports the rising-edge arrival at every register clock pin and, separately, at every clock pin of a macro (an SRAM, or at the top a partition), with the minimum, mean, maximum and skew for each clock. Macro clock pins are taken from the macros' Liberty, because the timer counts the two-port macro's write clock as no register clock pin.

At the top a partition counts as one macro pin, and the latency inside it is the partition's own report.

Flat timing
-----------

``flat_timing`` reads the final netlists that the sign-off runs write for the top and both partitions, links the top with its hierarchy kept, and reads the top's SPEF and each partition's SPEF under its instance (``read_spef -path``). It then reads the top's SDC for each mode, with propagated clocks, and reports the worst setup and hold slack and the total negative slack in one session for each mode and corner. The 10% derate of the typical-only SRAM views is added as the partitions' SDCs set it, because the top's SDC names no SRAM. Port budgets count from the mean clock arrival over all registers of the flat design, the partitions' included.

It needs, for each level NAME, ``build/signoff/NAME/layout/final.v`` and ``build/signoff/NAME/parasitics/SS.spef`` and ``FF.spef``. The parasitics' file names are taken from the sign-off command's description and have not yet been seen.

Results
-------

==================  ==========================================  ==========================================================
Check               Input                                       Last result
==================  ==========================================  ==========================================================
fourstate           top RTL, workload case, 8,000 cycles        fail, see below
loop latency        demod RTL                                   pass, 9 cycles proportional and 10 integral
scan, corr_slice    ``build/corr_slice/final.v``                pass, 4 chains of 1,679, 1,679, 1,678 and 1,679 flops
scan, demod         netlist written from the placed database    pass, 4 chains of 2,002, 2,001, 2,002 and 2,001 flops
clock, corr_slice   ``final.def`` with ``final.spef``           registers 6,715 pins, 214.6 / 225.2 / 235.3 ps, skew 20.7 ps
                                                                macros 10 pins, 208.4 / 212.8 / 216.4 ps, skew 8.1 ps
flat timing         none                                        not run, inputs missing
==================  ==========================================  ==========================================================

The four-state check fails on the current RTL. Five outputs are unknown after reset until their first transfer:

::

  ERROR: unknown after reset: axi_bresp, axi_rresp, est_last, llr_bits, llr_sof
    axi_bresp unknown in 18 cycles from cycle 8
    axi_rresp unknown in 12 cycles from cycle 8
    est_last unknown in 5907 cycles from cycle 4
    llr_bits unknown in 4386 cycles from cycle 4
    llr_sof unknown in 4386 cycles from cycle 4

The registers behind them are loaded only with a transfer and are not reset, for example llr_bits and llr_sof in ``rtl/llr_port.sv``.

The scan check of the demod ran on a netlist written from the placed database, because the demod had not reached the final stage. The checks of the top, the demod's clock report and flat timing wait for their layouts. Flat timing was brought up on the corr_slice alone and on the corr_slice wrapped in a one-instance top with its SPEF read under ``-path u_slice0``, with the partition's functional SDC. Both gave the same slack (SS setup 11.7 ps and hold 22.4 ps, FF setup 180.0 ps and hold 8.0 ps).

Failures seen
-------------

Each check was run once on a bad input, made by a one-line edit of a copy under ``build/checks/faults/``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Check
     - Bad input and command
     - Output
   * - fourstate
     - llr_valid of ``rtl/llr_port.sv`` ANDed with an unknown bit, in a copy named by a copy of design.json. ``make check-fourstate FOURSTATE_OPTIONS="--design build/checks/faults/fourstate/design.json --out build/checks/faults/fourstate/run"``
     - ``fourstate_check: FAIL unknown after reset: axi_bresp, axi_rresp, est_last, llr_bits, llr_sof, llr_valid``, with llr_valid unknown in 64 cycles from cycle 4390
   * - loop latency
     - the proportional register of ``rtl/demod_carrier_loop.sv`` made combinational, one stage shorter. ``make check-loop-latency LOOP_LATENCY_OPTIONS="--design build/checks/faults/loop_latency/demod.json --out build/checks/faults/loop_latency/run"``
     - ``loop_latency_check: FAIL proportional path: latency of 8 symbols, the specification gives 9``
   * - scan
     - SE of one chain flop tied low in a copy of ``build/corr_slice/final.v``. ``make check-scan-corr_slice SCAN_NETLISTS_corr_slice=build/checks/faults/corr_slice_se_low.v SCAN_OPTIONS="--out build/checks/faults/scan_se_low"``
     - ``scan_shift_check: FAIL chain 3 (1679 flops) never repeats the pattern, 0 unknown outputs after 1679 shifts``
   * - scan
     - SI of the same flop tied low instead
     - ``scan_shift_check: FAIL in corr_slice the chain stops at net _05168_ after 1282 flops``
   * - clock
     - an SDC without clocks. ``make clock-report-corr_slice CLOCK_OPTIONS="--sdc build/checks/faults/clock/no_clock.sdc --out build/checks/faults/clock"``
     - ``clock_report: FAIL 6725 clock pins are reached by no clock``
   * - clock
     - no database. ``make clock-report-demod``
     - ``clock_report: FAIL no database of demod (build/demod/final.def)``
   * - flat timing
     - no sign-off run. ``make flat-timing``
     - ``flat_timing: FAIL 9 inputs missing: build/signoff/corr_slice/layout/final.v, ...``
