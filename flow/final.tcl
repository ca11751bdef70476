source $::env(FLOW_DIR)/common.tcl

load_stage $::env(ROUTED_STAGE)
load_clocked_constraints
run_hook final_start

# results
save_stage final
write_verilog $results/final.v

# parasitics and timing
# the database is written first, because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_stage final
