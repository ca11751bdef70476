source $::env(FLOW_DIR)/common.tcl

# the base top's layout with the ECO slice's abstract and timing views
load_libraries
read_def $results/final.def
load_constraints
set_layers
load_clocked_constraints
read_spef $results/final.spef
report_stage final
