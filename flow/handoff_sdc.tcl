source $::env(FLOW_DIR)/common.tcl

# one corner a session, as sign-off times them, because the register that
# at_mean_arrival takes as the reference of the port delays differs between
# corners
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $results/final.odb
read_spef $handoff/${design}_$corner.spef

# constraints as sign-off reads them: its port helper loaded, the tree built,
# the mode and corner in SIGNOFF_ variables and the SDC sourced from the
# project's root
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set roles {SS slow TT typical FF fast}
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner]] {
  set ::$name $value
  set ::env($name) $value
}
set sdc_file $::env(HANDOFF_SDC_FILE)
cd $::env(PROJECT_DIR)
source $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

write_sdc -no_timestamp -digits 6 $handoff/${design}_${mode}_$corner.sdc
