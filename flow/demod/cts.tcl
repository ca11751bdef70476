set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# leaves of 40 keep the tree at six levels, where 24 took a seventh once the
# drain's registers and gates came in, and the top's tree follows the
# demod's insertion
set cts_cluster_size 40
set cts_cluster_diameter 30
set cts_max_skew 30
set hold_margin 5
set setup_margin 0
set macro_clock_source core_clk
set macro_clock_masters {fakeram_* fakeregfile_*}
set macro_clock_chain_buffer BUFx12_ASAP7_75t_L
set macro_clock_driver_buffer BUFx16f_ASAP7_75t_L
set macro_clock_leaf_buffer BUFx12_ASAP7_75t_L
set macro_clock_step 20
set macro_clock_max_chain 12
set macro_clock_lead 50
set slvt_margin 30
