source $::env(FLOW_DIR)/common.tcl

load_libraries
read_verilog $results/synth.v
link_design $design
load_constraints
source $::env(LEVEL_DIR)/floorplan.tcl
run_hook floorplan_start

# outline
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl
set_layers

# macros
source $::env(LEVEL_DIR)/macros.tcl

# taps
# short rows beside the macros still need a tap, so the row limit is lowered
# below the width of the narrowest channel
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $tap_row_min_width

# power grid
source $::env(LEVEL_DIR)/pdn.tcl
pdngen

# pins
# after the grid, so that pins on the strap layers keep clear of the straps
source $::env(LEVEL_DIR)/pins.tcl

# scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# ties
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_high [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]
repair_tie_fanout -separation 1.0 $tie_low
repair_tie_fanout -separation 1.0 $tie_high

run_hook floorplan_end
save_stage floorplan
report_stage floorplan
