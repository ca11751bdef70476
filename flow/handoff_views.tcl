source $::env(FLOW_DIR)/common.tcl

# one corner a session, as for the partitions' views
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(VIEW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $results/final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $results/final.spef

file mkdir $handoff
write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
report_clock_latency > $reports/views_latency_$corner.rpt
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  if {[info exists ::env(OPEN_LAYER)]} {
    source $::env(FLOW_DIR)/open_layer.tcl
  }
}
