source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/vt_limit.tcl

load_stage cts
source $::env(LEVEL_DIR)/route.tcl
load_clocked_constraints
run_hook groute_start

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# timing repair on global routes
estimate_parasitics -global_routing
repair_setup_within_slvt $slvt_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# hold buffers can land on long nets, so slew and load are repaired once more
if {$repair_after_hold} {
  repair_design
}
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

run_hook groute_end
estimate_parasitics -global_routing
save_stage groute
report_stage groute
