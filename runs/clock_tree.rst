Clock insertion and skew
========================

scripts/clock_report on the final databases with their extracted parasitics, at SS without derates. A partition's macros are its SRAMs, and the top's macros are the five partitions' clock pins.

==========  ========  =============  =============================  =========  =============
Level       Clock     Sinks          Latency min / mean / max (ps)  Skew (ps)  Run
==========  ========  =============  =============================  =========  =============
corr_slice  core_clk  6,715 flops    212.2 / 221.5 / 230.6          18.4       slice-final-4
corr_slice  core_clk  10 macro pins  164.1 / 176.1 / 192.3          28.2       slice-final-4
demod       core_clk  11,396 flops   242.5 / 250.4 / 263.6          21.1       demod-final-5
demod       core_clk  4 macro pins   198.4 / 200.8 / 203.6          5.2        demod-final-5
flatfish    core_clk  5,222 flops    446.8 / 462.9 / 480.7          33.9       top-final-3
flatfish    cfg_clk   429 flops      487.3 / 493.4 / 501.3          14.0       top-final-3
flatfish    core_clk  5 partitions   228.4 / 267.1 / 280.8          52.4       top-final-3
==========  ========  =============  =============================  =========  =============

The partitions' insertion is close to the planned 200 ps. Their SRAMs lead the registers by 45 ps in the slice and 50 ps in the demod on average, against the planned 50 ps, but the slice's spread of 28 ps leaves its sum macro only about 20 ps ahead. At the top the partitions' pins are reached 196 ps before the band's registers on average, which is about the partitions' own insertion, so their registers land within about 10 to 60 ps of the band's. The cfg_clk balance brings the cfg_clk registers to 30 ps after the core_clk registers.
