Clock insertion and skew
========================

scripts/clock_report on the final databases with their extracted parasitics, at SS without derates. A partition's macros are its SRAMs, and the top's macros are the five partitions' clock pins.

==========  ========  =============  =============================  =========  =============
Level       Clock     Sinks          Latency min / mean / max (ps)  Skew (ps)  Run
==========  ========  =============  =============================  =========  =============
corr_slice  core_clk  6,715 flops    247.7 / 253.2 / 261.7          14.0       slice-final-5
corr_slice  core_clk  10 macro pins  193.6 / 205.6 / 222.3          28.7       slice-final-5
demod       core_clk  11,396 flops   242.4 / 250.6 / 264.0          21.6       demod-final-6
demod       core_clk  4 macro pins   197.0 / 199.6 / 202.7          5.7        demod-final-6
flatfish    core_clk  5,222 flops    566.4 / 582.1 / 599.3          32.9       top-final-8
flatfish    cfg_clk   429 flops      588.6 / 591.6 / 594.4          5.8        top-final-8
flatfish    core_clk  5 partitions   328.9 / 335.8 / 343.4          14.5       top-final-8
==========  ========  =============  =============================  =========  =============

The slice's insertion rose from 222 to 253 ps on average when its macros got M5 straps of their own (slice-final-4 to slice-final-5), about 50 ps over the planned 200 ps; the demod's is 251 ps. The SRAMs lead the registers by 48 ps in the slice and 51 ps in the demod on average, against the planned 50 ps; the slice's spread of 29 ps leaves its sum macro about 30 ps ahead. At the top the partitions' pins are reached 246 ps before the band's registers on average, about the partitions' own insertion, so their registers land within about 10 ps of the band's mean. The top's insertion grew from 463 to 582 ps with the dense M7 grid (runs/top_power_grid.rst). The cfg_clk balance brings the cfg_clk registers to about 10 ps after the core_clk registers. The top's core_clk skew is 33 ps in top-final-8 against 44 ps in top-final-5; in between the clock-port channel got its M7 straps back and the ECO stage moved three registers on port paths (u_llr_port.word_valid, demod_credit and a port reset register) one level up the tree. Which of the two changed the skew most was not measured.
