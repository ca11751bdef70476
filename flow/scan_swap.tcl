# DFFHQN and SDFH share the inverted output, so the logic keeps its polarity.
# SI stays open until the chains are stitched after the first placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net in $design"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  set old_name [$old_master getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $old_name -> drive vt]} {
    if {[regexp {^DFF} $old_name]} {
      lappend left "[$inst getName] $old_name"
    }
    continue
  }
  set new_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$new_master eq "NULL"} {
    error "scan swap: no SDFH${drive}_ASAP7_75t_$vt in the libraries"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend nets $pin [$iterm getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

puts "scan swap: $swapped flops replaced"
if {[llength $left] > 0} {
  puts "scan swap: [llength $left] flops have no scan twin:"
  foreach entry $left {
    puts "  $entry"
  }
  error "scan swap: flops left without scan"
}
