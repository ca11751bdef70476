source $::env(FLOW_DIR)/common.tcl

# one corner a session: with several loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(VIEW_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $results/final.odb

# the views' SDC has no set_driving_cell, because the model would count the
# clock port's driver into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $results/final.spef

file mkdir $results/views
write_timing_model -library_name ${design}_$corner $results/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
report_clock_latency > $reports/views_latency_$corner.rpt
