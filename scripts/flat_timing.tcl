set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)

# one corner a session, so that no view mixes the slow and fast libraries
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}

# the hierarchy is kept, because read_spef -path needs the partitions' ports
link_design -hier $top

# parasitics, each partition's under its instance
foreach {instance spef} $::env(FLAT_SPEFS) {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# constraints of the top, with budgets from the mean arrival of the propagated clocks
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the top's SDC names no SRAM, so the partitions' 10% derate on their typical-only SRAM views is
# added here as their own SDCs set it
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells] > 0} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
    set_timing_derate -early -cell_check 1.10 $cells
    set_timing_derate -late -cell_check 1.10 $cells
  }
}

# a hook of the timer's own settings, such as its delay model
if {$::env(FLAT_HOOK) ne ""} {
  puts "hook $::env(FLAT_HOOK)"
  source $::env(FLAT_HOOK)
}

# worst paths
set setup [sta::format_time [sta::worst_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
set setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 1]
set out [open $report_file w]
puts $out "flat timing of $top, mode $mode, corner $corner"
puts $out "setup_wns $setup setup_tns $setup_tns hold_wns $hold hold_tns $hold_tns"
close $out
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_file
puts "flat_timing: $mode $corner setup $setup $setup_tns hold $hold $hold_tns"
