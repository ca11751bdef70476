source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/vt_limit.tcl

load_stage floorplan
source $::env(LEVEL_DIR)/place.tcl
run_hook place_start

# first placement, for the scan order only
global_placement -density $place_density
if {[file exists $::env(LEVEL_DIR)/scan_stitch.tcl]} {
  source $::env(LEVEL_DIR)/scan_stitch.tcl
} else {
  source $::env(FLOW_DIR)/scan_stitch.tcl
}

# placement
global_placement -timing_driven -routability_driven -density $place_density
# a level may move cells that the placer left where they must not stand
if {[info procs clear_channels] ne ""} {
  clear_channels
}
estimate_parasitics -placement

# ports and electrical repair
buffer_ports -inputs -outputs
repair_design
detailed_placement

# timing repair
estimate_parasitics -placement
repair_setup_within_slvt $slvt_margin $setup_margin
detailed_placement
improve_placement
if {[info procs clear_channels] ne ""} {
  clear_channels
  detailed_placement
}
check_placement -verbose

run_hook place_end
estimate_parasitics -placement
save_stage place
report_stage place
