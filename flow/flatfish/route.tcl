# the reserved M7 tracks are blockages already, so M7 keeps a light
# adjustment of its own
set layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.1}
set setup_margin 0
set hold_margin 5
set route_iterations 64
set slvt_margin 30

# at the top a second repair_design put 3,119 buffers on 2,927 nets, in
# chains across the band that cost over 100 ps of setup, so it is left to
# the partitions, where it mends the odd hold buffer on a long net
set repair_after_hold 0

# the routed top gets one round of setup repair on its extracted parasitics
set eco_setup_margin 10
# sign-off read hold on cfg_clk's AXI inputs at FF 5 ps below this stage's
# own figure, so the last hold repair keeps a wider margin than the stages
# before it
set eco_hold_margin 10
# a clock gate short of setup may have its clock delayed by one buffer, if the
# registers behind it launch with this much slack
set eco_skew_buffer BUFx4_ASAP7_75t_R
set eco_skew_room 40
# a register that captures an input short of the margin may move to a later
# leaf of its clock within this reach, in um
set eco_leaf_radius 40
# sign-off holds the clock arrival of every register on a port path within 5%
# of the period of their mean; one that arrives later than this share of that
# bound takes its clock from one level higher in the tree
set eco_port_skew_share 0.6
set eco_port_skew_bound 0.05
# an early register gets one clock buffer for each step of its distance from
# the mean (about the delay of the RVT buffer at SS, with one register or a clock gate as its load)
set eco_port_delay_step 30
