Clock insertion and skew
========================

scripts/clock_report on the final databases with their extracted parasitics, at SS without derates. A partition's macros are its SRAMs, and the top's macros are the five partitions' clock pins.

==========  ========  =============  =============================  =========  =============
Level       Clock     Sinks          Latency min / mean / max (ps)  Skew (ps)  Run
==========  ========  =============  =============================  =========  =============
corr_slice  core_clk  6,715 flops    247.7 / 253.2 / 261.7          14.0       slice-final-5
corr_slice  core_clk  10 macro pins  193.6 / 205.6 / 222.3          28.7       slice-final-5
demod       core_clk  11,396 flops   253.6 / 261.5 / 270.5          16.9       demod-final-7
demod       core_clk  4 macro pins   223.4 / 226.0 / 228.8          5.4        demod-final-7
flatfish    core_clk  5,222 flops    572.9 / 587.9 / 604.2          31.3       top-final-11
flatfish    cfg_clk   429 flops      592.0 / 601.8 / 605.2          13.2       top-final-11
flatfish    core_clk  5 partitions   327.8 / 337.7 / 341.0          13.2       top-final-11
==========  ========  =============  =============================  =========  =============

The slice's insertion rose from 222 to 253 ps on average when its macros got M5 straps of their own (slice-final-4 to slice-final-5), about 50 ps over the planned 200 ps; the demod's is 262 ps. The SRAMs lead the registers by 48 ps in the slice and 36 ps in the demod on average, against the planned 50 ps; the slice's spread of 29 ps leaves its sum macro about 30 ps ahead. At the top the partitions' pins are reached 246 ps before the band's registers on average, about the partitions' own insertion, so their registers land within about 10 ps of the band's mean. The top's insertion grew from 463 to 582 ps with the dense M7 grid (runs/top_power_grid.rst). The cfg_clk balance brings the cfg_clk registers to about 10 to 14 ps after the core_clk registers. The top's core_clk skew is 33 ps in top-final-8 against 44 ps in top-final-5; in between the clock-port channel got its M7 straps back and the ECO stage moved three registers on port paths (u_llr_port.word_valid, demod_credit and a port reset register) one level up the tree. Which of the two changed the skew most was not measured.

In top-final-11 the ECO stage also delays the early registers on port paths
by clock buffers in front of their clock pins (two for
u_core_reset.g_port[1].port_reset_q, one each for u_llr_port.word_valid and
demod_credit, and one in front of the clock gate of the 40 LLR word
registers). The core_clk skew of the top's flops is 31.3 ps, and the port
registers lie within 60% of sign-off's bound of 33.9 ps about their mean in
the flow's report (runs/signoff_third.rst). The figures of this table come
from ``make clock-report`` on the databases built at commit a85e3a8.
