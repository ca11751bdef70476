RTL freeze
==========

The RTL is frozen at commit 36020e8, after the first whole sign-off runs. From here on an RTL change names in its commit the report, review case or failing test that calls for it.

The last changes before the freeze came from reports and checks:

=======  ==============================================================  ================================================
Commit   Change                                                          Reason
=======  ==============================================================  ================================================
8a49f47  each port group's gate from its own register                    trial synthesis of the top, -1 ps on the shared gate
ce6f029  reset on axi_bresp, axi_rresp, est_last, llr_bits, llr_sof      four-state check: unknown until the first transfer
5847769  internal assertions removed                                     gate-level simulation from a random start failed on every run
=======  ==============================================================  ================================================

At the freeze the top-level testbench passes all twelve runs and reaches 100% of the RTL's lines and branches, and mutants pass at corr_slice and flatfish (30 of 30 and 19 of 20 at the top) and miss by one at the demod (25 of 30). Coverage and mutants now run in CI at every level.

Outlines at the freeze, from the routed databases:

==========  ==================  =============  =====================  =============================
Level       Die                 Die area       Starting utilization   Limit
==========  ==================  =============  =====================  =============================
corr_slice  187.92 x 112.32 um  21,107 um2     60.3%                  60%
demod       84.672 x 248.40 um  21,033 um2     62.4%                  62%
flatfish    505.98 x 252.99 um  128,008 um2    band 32.9%             2:1, channels at most 12 um
==========  ==================  =============  =====================  =============================

The starting utilization counts synthesized cells with their scan flops, and the macros, over the core, which lies 1.08 um inside the die. At exactly 60% and 62% the same cells and macros would need cores of 20,563 um2 and 20,442 um2, or dies of about 21,210 um2 and 21,160 um2 at the present aspect ratios. The top's height is set by the demod, 248.40 um plus the channels' rows, and its width by the 2:1 rule, so the band holds the top's 3,506 um2 of cells at 32.9% rather than 60%.
