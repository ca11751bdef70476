Design review
=============

The plan was reviewed against the requirements before design work, and again later against the plan as it then stood. Each row gives a case that fails under the plan as first written, the change that the specification makes, and the test or run that covers it. A test named here is a run of the top-level testbench (tb/README.rst) unless the row names a layout run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pilots descrambled once at zero lag. With a beam-0 channel on tap 0 only, all eight beam-0 taps read 64, so every tap reports unit gain
     - high
     - The raw pilot and its reference rotation are broadcast, and each slice removes the rotation of chip k - d for tap d. The broadcast runs DELAY_TAPS - 1 symbols past each field
     - multitap: sums equal the model's bit for bit; model self-check: a single-tap channel gives near-zero sums on every other tap
   * - R2
     - Payload left scrambled, and the header taken as 270 symbols. Scrambled QPSK gives a bit error rate of 0.5, and the pilot fields are placed 450 symbols early
     - high
     - Payload scrambler at the top, its rotation tagged on every symbol and removed after the derotator. HEADER_LEN by register, 720 by default
     - workload, multitap: LLRs equal the model's
   * - R3
     - Only data symbols reach the demod, so the equalizer mixes symbols 64 apart after each pilot field and the NCO stops for 334 to 784 symbols
     - medium
     - Every symbol after lock enters the demod with its kind. All are equalized and derotated, and only data symbols drive the phase detector and take credits
     - multitap (carrier offset across several pilot periods)
   * - R4
     - COMMIT waits for a superframe start that the committed settings are needed to find, so a short format committed after reset never locks
     - high
     - COMMIT loads at once while unlocked and at the next start while locked. The end of a core reset reloads the shadows from the configuration registers
     - multitap (COMMIT of a short format after reset); core_reset (relock without a new COMMIT)
   * - R5
     - New settings reach symbols still in the symbol buffer, so about 730 old symbols are demapped with new settings
     - high
     - A marker travels with the first symbol of the new superframe. The input stages switch as it passes, and every buffered symbol carries its own modulation and LLR shift
     - commit_buffer: credits withheld across a COMMIT of modulation and taps, every LLR equals the model's
   * - R6
     - A tied est_spare leaves the top's register behind it untimed in the base, so it is first timed in the ECO, where only the slice may change
     - medium
     - est_spare comes from a kept register beside its pin, holding 0 in the base
     - the early sign-off of the top (constrained check) passes; the whole run of the top is not made yet
   * - R7
     - Resets reach the ports several cycles late, so BVALID stays high in reset and early credits are dropped
     - medium
     - Handshake outputs are gated by a registered enable of their own domain that closes before and opens after the logic's reset. The credit count resets to the decoder's depth
     - core_reset, cfg_reset (access in the first cycle after each reset)
   * - R8
     - Self-dependent registers left unreset, so NCO and integrator start at X, and a reset inside a pilot field leaves partial sums
     - low
     - Every register whose next value depends on its own is reset or loaded by its first input. The first chip of a field loads the accumulator
     - core_reset (inside a pilot field); four-state simulation after reset
   * - R9
     - Partition outlines assume three cell sizes, so the demod starts at 74.8% instead of 62%
     - medium
     - One planning figure of 0.137 um2 a cell for every level, outlines corrected after the first synthesis
     - first synthesis, recorded in runs/
   * - R10
     - Partition clock insertion of 150 ps cannot be met with the pin at a corner, 280 um from the far history macros
     - medium
     - Clock pin at the middle of the band-facing edge, insertion about 200 ps, macros clocked early from the trunk, 20 ps hold margin at partition inputs
     - clock tree runs at each level (runs/partitions_routed.rst); flat timing at the fast corner is not run yet
   * - R11
     - A 65 ps clock-to-output leaves too little for the carrier loop at a real load and clock slew
     - low
     - Stage budget of 500 ps (19 to 21 LVT gates), loop planned against it, SLVT allowed inside the loop within the 35% share
     - placed timing of the carrier loop at SS; SLVT share from the floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The decision-directed loop settles a quarter turn off (start phase of 100 degrees), so one bit of every QPSK symbol is inverted until a later slip
     - high
     - Over every SOSF the loop sums the derotated symbols, which must lie at 45 degrees, and corrects the NCO by the quarter turn that the sum shows
     - ambiguity: start phase of 100 degrees, every LLR equals the model's
   * - S2
     - A residual carrier offset of 2.29 kHz turns the phase once per superframe, so the field estimates cancel in the sums
     - high
     - The top derotates the broadcast pilots by a phase ramp at the frequency that the demod measures over the previous superframe, sampled at each superframe's first pilot
     - multitap (carrier offset, RAMP_EN), ramp (3e-5 rad a symbol over 127,320-symbol superframes, outside the listed runs); model self-checks: with the ramp the field estimates add, without it they cancel, and a single sample of the integrator loses them at a small offset
   * - S3
     - Synchronous reset misses registers behind closed clock gates, so the NCO keeps a stale frequency after a reset during a pause
     - medium
     - Every clock gate that drives reset registers is enabled while its reset is asserted
     - scripts/reset_gate_check: a reset while the stream is stopped clears the loop integrator (seen to fail with the reset term removed)
   * - S4
     - The ECO's clamp has no time left in a base that uses the whole flop-to-macro path
     - medium
     - The adder's output is registered before the macro write, so the clamp gets a stage of its own
     - placed and routed timing of the sum update at SS in the base (corr_slice met) and in the ECO revision (corr_slice_eco, +10.0 ps at sign-off); see C3
   * - S5
     - Gating handshake outputs with the raw reset changes them asynchronously inside a receiver's setup window
     - medium
     - Handshake outputs are gated by a registered enable of their own domain, timed as ordinary paths, with a minimum reset width of four cycles
     - core_reset, cfg_reset; sign-off timing of the gated outputs
   * - S6
     - Symbol buffer overflow is undefined and can lose the settings marker
     - high
     - Arriving data symbols are discarded until a superframe start that finds the buffer below full, with a sticky flag. Each buffered symbol carries its settings, and the first data symbol of every superframe is marked on the LLR link
     - credits: overflow, realignment on llr_sof, STICKY.BUFFER_OVERFLOW

Changes during closure
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Under soft blockages the placer put the AXI slave's port logic and the cfg_clk reset synchronizer (42 cells) in channel 1 beside the north ports, and the clock roots and port buffers stood there too, so the channel was not plain
     - medium
     - Channel 1 gets hard blockages and loses its rows and taps, so the port registers, the clock roots and every repeater of the north and south ports' nets stand in the band. Channel 2 keeps its rows for the repeaters of the nets that pass the demod to channel 3, and holds no logic
     - scripts/check_floorplan.tcl keepout/blockage and keepout/channels (fail on top-final-11, pass on top-final-12); runs/top_channels.rst
   * - C2
     - The plan sized the band for 60% utilization, but the demod's height fixes the die height under the 2:1 outline, so the band comes out 26.19 um high and 32.8% full, and a check against 60% can never pass
     - low
     - The band's size is derived from the outline (core height less two slices, core width less the demod and its channels), and its utilization is held to at most 60%
     - scripts/check_floorplan.tcl band/size and utilization/band; plan, Top level
   * - C3
     - The clamp stands in the adder's stage, ahead of the total register, as the ECO's RTL gives, not in a stage of its own. Taken from synthesis, the revised adder with its carry-in is new in every carry, and the first ECO layout needed 831 cells added or moved against the specification's 300 to meet the clock
     - medium
     - The ECO layout makes the change in the base's own adder gates: the carry-in enters at the bit-0 generate, and the clamp's up and down conditions come from the carry into bit 21 with the operands' signs and bits 21 and 22, two majority gates ahead of the sign bit. 147 cells are added or moved
     - flow/corr_slice_eco/patch.tcl; both equivalence proofs, the scan shift and sign-off of corr_slice_eco (runs/eco_slice.rst)
   * - C4
     - The equalizer registered every bit of its carry-save rows, 180 of them constant. The layout timer takes flops with a constant D as one signal, so full adders that two or three of them reach switched their inputs together in its model, and flat timing missed setup by 14.6 ps at SS in the equalizer
     - medium
     - The equalizer finds the bits that its carry-save tree leaves constant at elaboration and wires them into the next tree, where synthesis folds them; only the others are registered. The top's routed stage gives a clock gate short at its enable the plain ICG in place of a DC cell, and moves an input's capture registers to a later leaf within the port-skew bound, which the top on the new demod's views needed
     - flat timing in both delay models (make flat-timing, flat-timing-tables); the bench, mutants and equivalence of the demod; runs/equalizer_constant_flops.rst
