source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/vt_limit.tcl

load_stage place
source $::env(LEVEL_DIR)/cts.tcl
run_hook cts_start

# clock tree
set cts_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew]
run_hook cts_options
source $::env(FLOW_DIR)/macro_clock.tcl
detach_macro_clocks
clock_tree_synthesis {*}$cts_options
load_clocked_constraints
attach_macro_clocks
if {[file exists $::env(LEVEL_DIR)/clock_balance.tcl]} {
  source $::env(LEVEL_DIR)/clock_balance.tcl
}
estimate_parasitics -placement

# the tree builder moves clock gates next to their registers, which can leave
# a gate's enable on a long net from a small driver
if {[info exists repair_after_tree] && $repair_after_tree} {
  repair_design
}
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt

# timing repair
repair_timing -hold -hold_margin $hold_margin
repair_setup_within_slvt $slvt_margin $setup_margin
detailed_placement
check_placement -verbose

run_hook cts_end
estimate_parasitics -placement
save_stage cts
report_stage cts
