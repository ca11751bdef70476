set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set script [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $script]} {
    puts "hook $name"
    uplevel #0 [list source $script]
  }
}

proc load_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }

  # setup at SS and hold at SS and FF. The macros have a typical view only,
  # which stands in both corners under the SDC's 10% derate.
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_FAST_LIBS)] {
    read_liberty -corner fast $lib
  }
}

proc load_constraints {} {
  read_sdc $::env(SDC_FILE)
  scan_enable_setup
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# scan_en changes only between shift and capture, which both run at 10 ns, so
# its setup paths are not repaired at the functional period. Its hold paths
# stay timed.
proc scan_enable_setup {} {
  set port [get_ports -quiet scan_en]
  if {[llength $port] > 0} {
    set_false_path -setup -from $port
  }
}

# after the tree the SDC is read again, so that at_mean_arrival turns the port
# budgets into delays from the registers' mean clock arrival
proc load_clocked_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  scan_enable_setup
  set_propagated_clock [all_clocks]
  if {[info exists ::env(INPUT_HOLD_MARGIN)]} {
    input_hold_margin $::env(INPUT_HOLD_MARGIN)
  }
}

# partition inputs are repaired with extra hold margin, because the top's
# wires to them do not scale between corners like its buffers
proc input_hold_margin {margin} {
  source /opt/signoff/sdc.tcl
  set outside [at_mean_arrival core_clk]
  set inputs [all_inputs -no_clocks]
  set_input_delay {*}$outside -min [expr {-$margin}] $inputs
}

proc load_stage {stage} {
  load_libraries
  read_db $::env(RESULTS_DIR)/$stage.odb
  load_constraints
  set_layers
}

proc save_stage {stage} {
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
}

proc report_stage {stage} {
  set file $::env(REPORTS_DIR)/$stage.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
  report_design_area >> $file

  set metrics [open $::env(REPORTS_DIR)/$stage.metrics w]
  puts $metrics "stage $stage"
  puts $metrics "setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $metrics "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  puts $metrics "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  puts $metrics "cells $cells"
  puts $metrics "cell_area [format %.1f $area]"
  puts $metrics "slvt_share [format %.3f [expr {$cells ? double($slvt) / $cells : 0}]]"
  close $metrics
}
