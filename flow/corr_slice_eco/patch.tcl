# functional patch of the ECO revision on the base's routed slice
#
# The base sum update adds old + value without carry-in. The ECO revision adds
# the rounding carry and saturates the 24-bit result. Synthesis of the patched
# RTL builds a new adder, whose carries all differ from the base's, so the
# change is made here in the base's own gates instead:
#
# - carry-in: the base's bit-0 generate ~(old0 & value0) feeds the carry
#   chain at bit 1. It is replaced there by ~maj(old0, value0, carry), and
#   sum bit 0 takes one XNOR with the carry. Every other carry gate stays.
# - saturation: with c23 the carry into bit 23, the sum overflows upward when
#   old23 = value18 = 0 and c23 = 1 (pos), and downward when both signs are 1
#   and c23 = 0 (neg). Bits 0 to 22 become (s | pos) & ~neg, and bit 23
#   becomes (s | neg) & ~pos, one OA21 each behind the base's sum gates.
# - overflow flag: spare <= value_valid & ~reset & overflow |
#   ~reset & spare & ~(value_valid & dump_first), as a NAND of each
#   channel's ~(value_valid & ~reset & overflow) and the hold term.
# pos and neg come from c21 rather than c23 (see below), which saves two
# majority gates' delay ahead of the fanout to 24 bits.
#
# The two rounding-carry flops are created here with their RTL names and no D.
# The netlist update that follows pairs every register by name, keeps every
# net that it proves equal to the patched netlist's (the sums, the flag) and
# brings in only what is missing (the rounding carries' logic). The structure
# that this script expects is checked as it is read, and any difference stops
# the stage.

set block [ord::get_db_block]
set db [ord::get_db]

proc patch_error {message} {
  error "patch: $message"
}

# instances by their plain names, without the escapes of their brackets
set patch_insts [dict create]
foreach inst [$block getInsts] {
  dict set patch_insts [string map {\\ {}} [$inst getName]] $inst
}

proc inst_named {name} {
  if {![dict exists $::patch_insts $name]} {
    patch_error "no instance $name"
  }
  return [dict get $::patch_insts $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    patch_error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    patch_error "[$inst getName]/$pin is unconnected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  patch_error "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    patch_error "[$inst getName] is a [master_of $inst], not $pattern"
  }
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# a net through buffers and inverter pairs back to its logical source
proc through_buffers {net} {
  while 1 {
    lassign [driver $net] inst pin
    set master [master_of $inst]
    if {[string match BUF* $master]} {
      set net [pin_net $inst A]
      continue
    }
    if {[string match INV* $master]} {
      lassign [driver [pin_net $inst A]] inner inner_pin
      if {[string match INV* [master_of $inner]]} {
        set net [pin_net $inner A]
        continue
      }
    }
    return $net
  }
}

set patch_new_cells {}
set patch_count 0
proc new_net {stem} {
  incr ::patch_count
  return [odb::dbNet_create $::block "eco_${stem}_$::patch_count"]
}

proc new_cell {master stem pins} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    patch_error "no cell $master"
  }
  incr ::patch_count
  set inst [odb::dbInst_create $::block $cell_master "eco_${stem}_$::patch_count"]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::patch_new_cells $inst
  return $inst
}

# moves a flop's or gate's input from its net to another
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# the QN net of a base register
proc register_qn {name} {
  return [pin_net [inst_named $name] QN]
}

set value_valid_n [register_qn {u_sum_update.value_valid$_DFF_P_}]
set dump_first_n [register_qn {u_dump.dump_first$_DFF_P_}]
set dump_first ""
foreach iterm [input_loads $dump_first_n] {
  if {[string match INV* [master_of [$iterm getInst]]]} {
    set dump_first [pin_net [$iterm getInst] Y]
    break
  }
}
if {$dump_first eq ""} {
  patch_error "no inverter behind dump_first's QN"
}
set spare_inst [inst_named {spare$_DFF_P_}]
set spare_n [pin_net $spare_inst QN]

# reset, as the inverse of the reset register's QN behind its buffers
set reset_n_nets [list [register_qn {reset$_DFF_P_}]]
set reset ""
for {set index 0} {$index < [llength $reset_n_nets] && $reset eq ""} {incr index} {
  foreach iterm [input_loads [lindex $reset_n_nets $index]] {
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[string match BUF* $master]} {
      lappend reset_n_nets [pin_net $inst Y]
    } elseif {[string match INV* $master]} {
      set reset [pin_net $inst Y]
      break
    }
  }
}
if {$reset eq ""} {
  set reset [new_net reset]
  new_cell INVx1_ASAP7_75t_R reset [list A [lindex $reset_n_nets 0] Y $reset]
}

# the rounding carries' flops, on the value registers' clock net
set value_q1 [inst_named {u_sum_update.value_q[1]$_DFF_P_}]
set carry_n [dict create]
foreach channel {i q} {
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] "u_sum_update.round_carry_${channel}\$_DFF_P_"]
  [$flop findITerm CLK] connect [pin_net $value_q1 CLK]
  [$flop findITerm SE] connect [pin_net $value_q1 SE]
  set qn [new_net round_carry_${channel}_n]
  [$flop findITerm QN] connect $qn
  dict set carry_n $channel $qn
  lappend patch_new_cells $flop
}

# value_valid & ~reset, and value_valid & dump_first
set counting [new_net flag_counting]
new_cell NOR2x1_ASAP7_75t_R flag_counting [list A $value_valid_n B $reset Y $counting]
set restart [new_net flag_restart]
new_cell NOR2x1_ASAP7_75t_R flag_restart [list A $value_valid_n B $dump_first_n Y $restart]

set overflow_terms {}
foreach channel {i q} {
  set total [dict create]
  for {set bit 0} {$bit < 24} {incr bit} {
    dict set total $bit [inst_named "u_sum_update.total_${channel}\[$bit\]\$_DFF_P_"]
  }
  set value0_n [register_qn "u_sum_update.value_${channel}\[0\]\$_DFF_P_"]
  set value18_n [register_qn "u_sum_update.value_${channel}\[18\]\$_DFF_P_"]
  set rc_n [dict get $carry_n $channel]

  # bit 23: s23 = c23 ^ (~old23 ^ ~value18), c23 from a full adder whose
  # inputs are ~value18, ~old22 and ~c22
  set sum23 [pin_net [dict get $total 23] D]
  lassign [driver $sum23] xor_out pin
  expect_master $xor_out XOR2*
  set carry23 [pin_net $xor_out A]
  set half23 [pin_net $xor_out B]
  lassign [driver $carry23] carry_cell carry_pin
  if {![string match FA* [master_of $carry_cell]] || $carry_pin ne "CON"} {
    lassign [list $carry23 $half23] half23 carry23
    lassign [driver $carry23] carry_cell carry_pin
  }
  if {![string match FA* [master_of $carry_cell]] || $carry_pin ne "CON"} {
    patch_error "bit 23 of $channel: no full adder's carry at [$xor_out getName]"
  }
  lassign [driver $half23] half_cell pin
  expect_master $half_cell XOR2*
  set old23_n ""
  set sign_n ""
  foreach pin {A B} {
    set net [pin_net $half_cell $pin]
    if {[through_buffers $net] eq $value18_n} {
      set sign_n $net
    } else {
      set old23_n $net
    }
  }
  if {$sign_n eq "" || $old23_n eq ""} {
    patch_error "bit 23 of $channel: [$half_cell getName] is not old23 ^ value18"
  }
  lassign [driver $old23_n] old_cell pin
  expect_master $old_cell OR2*
  set word22_n [register_qn "u_sum_update.read_word\[[expr {$channel eq "i" ? 22 : 46}]\]\$_DFF_P_"]
  set old22_n ""
  set carry22_n ""
  set sign_seen 0
  foreach pin {A B CI} {
    set net [pin_net $carry_cell $pin]
    if {[through_buffers $net] eq $value18_n} {
      incr sign_seen
      continue
    }
    lassign [driver $net] cell pin
    set is_old 0
    if {[string match OR2* [master_of $cell]]} {
      foreach input {A B} {
        if {[through_buffers [pin_net $cell $input]] eq $word22_n} {
          set is_old 1
        }
      }
    }
    if {$is_old} {
      set old22_n $net
    } else {
      set carry22_n $net
    }
  }
  if {$sign_seen != 1 || $old22_n eq "" || $carry22_n eq ""} {
    patch_error "bit 22 of $channel: [$carry_cell getName] is not ~value18, ~old22 and ~c22"
  }

  # bit 21: ~c22 comes from a majority gate of value18, old21 and c21, either
  # inverting (a full adder's CON) on true inputs or plain on inverted ones
  set word21_n [register_qn "u_sum_update.read_word\[[expr {$channel eq "i" ? 21 : 45}]\]\$_DFF_P_"]
  lassign [driver $carry22_n] carry22_cell carry22_pin
  set carry22_master [master_of $carry22_cell]
  if {[string match FA* $carry22_master] && $carry22_pin eq "CON"} {
    set carry21_true 1
    set carry22_pins {A B CI}
  } elseif {[string match MAJx* $carry22_master]} {
    set carry21_true 0
    set carry22_pins {A B C}
  } else {
    patch_error "bit 21 of $channel: ~c22 comes from a $carry22_master"
  }
  set carry21 ""
  set seen {}
  foreach pin $carry22_pins {
    set net [pin_net $carry22_cell $pin]
    set source [through_buffers $net]
    lassign [driver $source] cell cell_pin
    if {$source eq $value18_n || ([string match INV* [master_of $cell]] && [through_buffers [pin_net $cell A]] eq $value18_n)} {
      lappend seen sign
      continue
    }
    set is_old 0
    if {[regexp {^(OR2|NOR2)} [master_of $cell]]} {
      foreach input {A B} {
        if {[through_buffers [pin_net $cell $input]] eq $word21_n} {
          set is_old 1
        }
      }
    }
    if {$is_old} {
      lappend seen old
    } else {
      set carry21 $net
    }
  }
  if {[lsort $seen] ne {old sign} || $carry21 eq ""} {
    patch_error "bit 21 of $channel: [$carry22_cell getName] is not value18, old21 and c21"
  }

  # bit 0 and the carry into bit 1
  set sum1 [through_buffers [pin_net [dict get $total 1] D]]
  lassign [driver $sum1] adder1 pin
  expect_master $adder1 FA*
  set generate0_n [pin_net $adder1 CI]
  lassign [driver $generate0_n] generate_cell pin
  expect_master $generate_cell OR3*
  set operands {}
  set has_value0 0
  foreach pin {A B C} {
    set net [pin_net $generate_cell $pin]
    if {[through_buffers $net] eq $value0_n} {
      set has_value0 1
      set value0_net $net
    } else {
      lappend operands $net
    }
  }
  if {!$has_value0 || [llength $operands] != 2} {
    patch_error "bit 0 of $channel: [$generate_cell getName] is not ~(old0 & value0)"
  }
  if {[llength [input_loads $generate0_n]] != 2} {
    patch_error "bit 0 of $channel: [$generate0_n getName] has [llength [input_loads $generate0_n]] loads, not 2"
  }

  # carry-in: ~maj(old0, value0, carry) = ~g0 & (~p0 | ~carry), with the
  # base's ~g0 and ~p0 = ~old0 & ~value0 = (~word0 | dump_first) & ~value0,
  # so that dump_first still meets one gate ahead of the last
  set propagate0_n [new_net ${channel}_propagate0_n]
  new_cell OA21x2_ASAP7_75t_SL ${channel}_propagate0_n [list A1 [lindex $operands 0] A2 [lindex $operands 1] \
    B $value0_net Y $propagate0_n]
  set carry1_n [new_net ${channel}_carry1_n]
  new_cell OA21x2_ASAP7_75t_SL ${channel}_carry1 [list A1 $propagate0_n A2 $rc_n B $generate0_n Y $carry1_n]
  rewire $adder1 CI $carry1_n
  set sum0 [pin_net [dict get $total 0] D]
  set rounded0 [new_net ${channel}_sum0]
  new_cell XNOR2x1_ASAP7_75t_R ${channel}_sum0 [list A $sum0 B $rc_n Y $rounded0]

  # saturation
  # With value18 = 0 (the value is positive and so are its bits 19 to 23),
  # c23 = old22 & c22 = old22 & old21 & c21, and with value18 = 1,
  # ~c23 = ~old22 & ~c22 = ~old22 & ~old21 & ~c21. So pos = up & c21 and
  # neg = down & ~c21, where up and down hold the operands' signs, old22 and
  # old21, and only c21, two majority gates ahead of c23, arrives late.
  set old21_n [new_net ${channel}_old21_n]
  new_cell OR2x2_ASAP7_75t_R ${channel}_old21_n [list A $word21_n B $dump_first Y $old21_n]
  set signs_any [new_net ${channel}_signs_any]
  new_cell NAND2x1_ASAP7_75t_R ${channel}_signs_any [list A $old23_n B $sign_n Y $signs_any]
  set up [new_net ${channel}_up]
  new_cell NOR3x1_ASAP7_75t_R ${channel}_up [list A $signs_any B $old22_n C $old21_n Y $up]
  set signs_all [new_net ${channel}_signs_all]
  new_cell NOR2x1_ASAP7_75t_R ${channel}_signs_all [list A $old23_n B $sign_n Y $signs_all]
  set down_n [new_net ${channel}_down_n]
  new_cell NAND3x1_ASAP7_75t_R ${channel}_down_n [list A $signs_all B $old22_n C $old21_n Y $down_n]
  set carry21_fast [new_net ${channel}_carry21]
  if {$carry21_true} {
    new_cell BUFx4f_ASAP7_75t_SL ${channel}_carry21 [list A $carry21 Y $carry21_fast]
  } else {
    new_cell INVx3_ASAP7_75t_SL ${channel}_carry21 [list A $carry21 Y $carry21_fast]
  }
  # pos and ~neg each drive twelve bits from two gates
  set pos [list [new_net ${channel}_pos_low] [new_net ${channel}_pos_high]]
  set neg_n [list [new_net ${channel}_neg_n_low] [new_net ${channel}_neg_n_high]]
  foreach half {0 1} {
    new_cell AND2x4_ASAP7_75t_SL ${channel}_pos [list A $carry21_fast B $up Y [lindex $pos $half]]
    new_cell OR2x4_ASAP7_75t_SL ${channel}_neg_n [list A $carry21_fast B $down_n Y [lindex $neg_n $half]]
  }
  set neg [new_net ${channel}_neg]
  new_cell NOR2x1_ASAP7_75t_SL ${channel}_neg [list A $carry21_fast B $down_n Y $neg]
  set pos_n [new_net ${channel}_pos_n]
  new_cell NAND2x1_ASAP7_75t_SL ${channel}_pos_n [list A $carry21_fast B $up Y $pos_n]
  # the flag's term ~(counting & (pos | neg)), with its own copy of pos
  set pos_flag [new_net ${channel}_pos_flag]
  new_cell AND2x2_ASAP7_75t_SL ${channel}_pos_flag [list A $carry21_fast B $up Y $pos_flag]
  set quiet [new_net ${channel}_quiet]
  new_cell OAI21x1_ASAP7_75t_SL ${channel}_quiet [list A1 $pos_flag A2 $neg B $counting Y $quiet]
  lappend overflow_terms $quiet
  for {set bit 0} {$bit < 24} {incr bit} {
    set flop [dict get $total $bit]
    if {$bit == 0} {
      set sum $rounded0
    } else {
      set sum [pin_net $flop D]
    }
    set bounded [new_net ${channel}_total$bit]
    if {$bit < 23} {
      set half [expr {$bit < 12 ? 0 : 1}]
      new_cell OA21x2_ASAP7_75t_SL ${channel}_bound$bit [list A1 $sum A2 [lindex $pos $half] B [lindex $neg_n $half] Y $bounded]
    } else {
      new_cell OA21x2_ASAP7_75t_SL ${channel}_bound$bit [list A1 $sum A2 $neg B $pos_n Y $bounded]
    }
    rewire $flop D $bounded
  }
}

# overflow flag
set spare_tie [lindex [driver [pin_net $spare_inst D]] 0]
expect_master $spare_tie TIELO*
set hold_n [new_net flag_hold_n]
new_cell OR3x1_ASAP7_75t_R flag_hold_n [list A $reset B $spare_n C $restart Y $hold_n]
set flag [new_net flag]
new_cell NAND3x2_ASAP7_75t_SL flag [list A [lindex $overflow_terms 0] B [lindex $overflow_terms 1] C $hold_n Y $flag]
set tie_net [pin_net $spare_inst D]
rewire $spare_inst D $flag
if {[llength [input_loads $tie_net]] == 0} {
  odb::dbInst_destroy $spare_tie
  odb::dbNet_destroy $tie_net
}

# placement
# each new cell starts at the mean of the cells that it connects by nets of
# eight pins or fewer (clock, scan enable and the saturation's fanout pull it
# nowhere useful), and is legalized with every other cell locked, so that no
# base cell moves
remove_fillers
foreach pass {1 2} {
  foreach inst $patch_new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ($pass == 1 && [lsearch -exact $patch_new_cells $peer] >= 0)} {
          continue
        }
        if {[$peer getPlacementStatus] eq "NONE" || [$peer getPlacementStatus] eq "UNPLACED"} {
          continue
        }
        set box [$peer getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      $inst setPlacementStatus PLACED
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $patch_new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "patch: [llength $patch_new_cells] cells added by hand"
