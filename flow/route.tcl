source $::env(FLOW_DIR)/common.tcl

load_stage groute
source $::env(LEVEL_DIR)/route.tcl
load_clocked_constraints
run_hook route_start

# fill
# fill and decap go in before detailed routing, so that the router sees them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/pin_stubs.tcl

# detailed route
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $route_iterations -verbose 1

run_hook route_end

# nets routed again
# the router does not hold every corner-spacing case of the deck's checker, so
# a level lists the macro pins whose nets it left too close to a neighbour,
# and those nets are routed once more with everything else in place
if {[info exists reroute_pins] && [llength $reroute_pins] > 0} {
  set block [ord::get_db_block]
  foreach {instance pin} $reroute_pins {
    set iterm [[$block findInst $instance] findITerm $pin]
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $reports/reroute_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $route_iterations -verbose 1
}
save_stage route

# the database is written first, because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_stage route
