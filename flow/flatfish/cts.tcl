set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 30
set cts_max_skew 30
set hold_margin 5
set setup_margin 0
set slvt_margin 30

# the gates of sof_sync and the symbol path land over 120 um from their enables' drivers
set repair_after_tree 1

# the partitions take no early branch, because the tree balances their clock
# pins against the insertion that their timing views give
set macro_clock_source ""

# cfg_clk balance
set balance_buffer BUFx12_ASAP7_75t_L
set balance_step 25
set balance_max_chain 16
