# Release 1.1 on the routed layout of release 1.0: events with bad payload parity are dropped
# at their ingress port and still counted

source $::env(SCRIPTS_DIR)/load.tcl
load_design parity_input.odb parity_input.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# Filler cells make way for the new cells and are put back at the end. The global router
# follows every net that the edits touch.
remove_fillers
global_route -start_incremental
set new_cells {}
set removed_cells {}
set changed_nets {}

# Queries
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$name is not connected"
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives nothing"
}

# From an input port, past the hold and input buffers that feed only the next buffer, to the net
# that reaches logic
proc port_signal {name} {
  set net [port_net $name]
  while {1} {
    set loads [signal_loads $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [output_net [[lindex $loads 0] getInst]]
  }
}

# The output of the first buffer behind an input port. Sign-off wants only buffers on a port's
# net, and the first of them is the earliest place where logic may tap the data.
proc port_buffered {name} {
  foreach iterm [signal_loads [port_net $name]] {
    if {[is_buffer [$iterm getInst]]} {
      return [output_net [$iterm getInst]]
    }
  }
  error "input port $name has no buffer"
}

# From an output port back past its buffers to the logic that drives it
proc port_source {name} {
  set net [port_net $name]
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![is_buffer [$iterm getInst]]} {
      return $net
    }
    set net [pin_net [$iterm getInst] A]
  }
}

# Edits
# A new gate is named after its output net with _gate added, so that no instance and net share
# a name in the netlist and the parasitics.
proc add_cell {master name args} {
  set name ${name}_gate
  set inst [make_instance $name $master]
  if {$inst eq "" || [$::block findInst $name] eq "NULL"} {
    error "could not make $name"
  }
  set inst [$::block findInst $name]
  foreach {pin net} $args {
    [pin $inst $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc add_net {name} {
  make_net $name
  set net [$::block findNet $name]
  lappend ::changed_nets $name
  return $net
}

proc note_net {net} {
  lappend ::changed_nets [$net getName]
}

# True where a net reaches only scan inputs, through buffers at most
proc scan_only {net} {
  set loads [signal_loads $net]
  if {![llength $loads]} {
    return 0
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      if {![scan_only [output_net $inst]]} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      return 0
    }
  }
  return 1
}

# Moves every logic load of a net to another. Scan inputs, and buffers that feed only scan
# inputs, stay, so the chains are untouched.
proc move_loads {from to} {
  set moved 0
  note_net $from
  foreach iterm [signal_loads $from] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] in {SI SE}} {
      continue
    }
    if {[is_buffer $inst] && [scan_only [output_net $inst]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  if {!$moved} {
    error "no logic load on [$from getName]"
  }
  return $moved
}

proc reconnect {iterm net} {
  note_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

# Deletes the logic whose outputs have lost their last loads, back to live nets. Nets go by
# name, since a net met twice may already be gone.
proc sweep {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    return
  }
  if {[llength [signal_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set iterm [driver $net]
  if {$iterm eq "NULL"} {
    return
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] || [$inst isBlock]} {
    error "sweep reached [$inst getName]"
  }
  set outputs {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      if {[llength [signal_loads [$output getNet]]] > 0} {
        return
      }
      lappend outputs [$output getNet]
    }
  }
  set inputs {}
  foreach input [signal_loads_of $inst] {
    lappend inputs [[$input getNet] getName]
  }
  lappend ::removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  foreach input [lsort -unique $inputs] {
    note_net [$::block findNet $input]
    sweep $input
  }
}

proc signal_loads_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Even parity of twelve nets
# The parity gates the FIFO or queue write in the same cycle, so each tree is four levels of
# fast two-input gates. It returns the odd and the even output.
proc parity_gates {name nets} {
  lassign [parity_levels $name $nets] first second third
  set joined [add_net ${name}_joined]
  add_cell XOR2x2_ASAP7_75t_SL ${name}_joined A $first B $second Y $joined
  return [parity_ends $name $joined $third XOR2x2_ASAP7_75t_SL XNOR2x2_ASAP7_75t_SL]
}

# Two levels of the tree, from twelve nets down to three
proc parity_levels {name nets} {
  foreach level {0 1} {
    set next {}
    for {set k 0} {$k + 1 < [llength $nets]} {incr k 2} {
      set out [add_net ${name}_level${level}_$k]
      add_cell XOR2x2_ASAP7_75t_SL ${name}_level${level}_$k A [lindex $nets $k] \
        B [lindex $nets [expr {$k + 1}]] Y $out
      lappend next $out
    }
    set nets $next
  }
  return $nets
}

# The inverse of an exclusive OR gate's output, from the same two nets
proc inverse_of {name net} {
  set inputs [signal_loads_of [[driver $net] getInst]]
  set inverted [add_net $name]
  add_cell XNOR2x2_ASAP7_75t_SL $name A [[lindex $inputs 0] getNet] B [[lindex $inputs 1] getNet] \
    Y $inverted
  return $inverted
}

proc parity_ends {name low high odd_cell even_cell} {
  set odd [add_net ${name}_odd]
  set even [add_net ${name}_even]
  add_cell $odd_cell ${name}_odd A $low B $high Y $odd
  add_cell $even_cell ${name}_even A $low B $high Y $even
  return [list $odd $even]
}

# Main reset, inactive high
# The reset register's QN is the inverted reset. Its buffer tree is searched for the net of that
# polarity whose driver lies nearest to a given point.
set reset_register [instance {u_main_reset.reset$_DFF_P_}]
set reset_nets {}
set reset_front [list [list [pin_net $reset_register QN] 1]]
while {[llength $reset_front]} {
  set next {}
  foreach entry $reset_front {
    lassign $entry net active_high
    if {$active_high} {
      lappend reset_nets $net
    }
    foreach iterm [signal_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend next [list [output_net $inst] $active_high]
      } elseif {[is_inverter $inst]} {
        lappend next [list [output_net $inst] [expr {!$active_high}]]
      }
    }
  }
  set reset_front $next
}
puts "ECO: [llength $reset_nets] nets carry the inverted main reset"

proc reset_near {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach net $::reset_nets {
    set source [[driver $net] getInst]
    lassign [$source getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance && [llength [signal_loads $net]] < 24} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Child ports
# The valid input reaches the queue's logic only together with good parity, so a bad event is
# not stored and does not count towards ready. The two counter flops get their inputs anew from
# the raw valid: accepted for every event taken, parity_error for the bad ones.
for {set child 0} {$child < 16} {incr child} {
  set lane [expr {($child % 8) / 2}]
  set port [expr {($child % 2) + 2 * ($child / 8)}]
  set queue "u_lane\[$lane\].u_ingress\[$port\]"
  set name eco_child$child
  set accepted [instance "$queue.accepted\$_SDFF_PP0_"]
  set parity_error [instance "$queue.parity_error\$_SDFF_PP0_"]

  set data {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend data [port_buffered "child_in_data\[[expr {32 * $child + $bit}]\]"]
  }

  # The write waits on the parity, so the last two levels are folded into the valid gate. With
  # the tree's second level at a, b and c, valid and even parity is (a^b and valid and c) or
  # (not a^b and valid and not c), and only a^b comes late.
  lassign [parity_levels ${name}_parity $data] first second third
  set late [add_net ${name}_parity_late]
  add_cell XOR2x2_ASAP7_75t_SL ${name}_parity_late A $first B $second Y $late
  set late_inverted [inverse_of ${name}_parity_late_inverted $late]
  set third_inverted [inverse_of ${name}_parity_third_inverted $third]
  set odd [add_net ${name}_parity_odd]
  add_cell XOR2x2_ASAP7_75t_SL ${name}_parity_odd A $late B $third Y $odd

  set valid [port_signal "child_in_valid\[$child\]"]
  set valid_good [add_net ${name}_valid_good]
  move_loads $valid $valid_good
  set valid_early [add_net ${name}_valid_early]
  set valid_early_inverted [add_net ${name}_valid_early_inverted]
  add_cell AND2x2_ASAP7_75t_SL ${name}_valid_early A $valid B $third Y $valid_early
  add_cell AND2x2_ASAP7_75t_SL ${name}_valid_early_inverted A $valid B $third_inverted \
    Y $valid_early_inverted
  add_cell AO22x2_ASAP7_75t_SL ${name}_valid_good A1 $late A2 $valid_early B1 $late_inverted \
    B2 $valid_early_inverted Y $valid_good

  set taken_bad [add_net ${name}_taken_bad]
  set ready [port_source "child_in_ready\[$child\]"]
  add_cell AND4x1_ASAP7_75t_R ${name}_taken_bad A $valid B $odd C $ready D [reset_near $accepted] \
    Y $taken_bad

  set stored_count [pin_net $accepted D]
  set taken [add_net ${name}_taken]
  reconnect [pin $accepted D] $taken
  add_cell OR2x2_ASAP7_75t_R ${name}_taken A $stored_count B $taken_bad Y $taken

  set old_parity [pin_net $parity_error D]
  reconnect [pin $parity_error D] $taken_bad
  sweep [$old_parity getName]
}

# Parent port
# Both valid flags reach the FIFO's logic only as their 1.1 meanings: the word is written when a
# good event is left, and slot 1 is kept only when both are good. The receive counters get their
# inputs anew from the raw flags.
set first_valid [instance {u_parent_rx.input_valid[0]$_SDFF_PP0_}]
set second_valid [instance {u_parent_rx.input_valid[1]$_SDFF_PP0_}]
set first_absent [pin_net $first_valid QN]
set second_absent [pin_net $second_valid QN]

foreach slot {0 1} {
  set data {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend data [pin_net [instance "u_parent_rx.input_data\[[expr {32 * $slot + $bit}]\]\$_DFF_P_"] QN]
  }
  lassign [parity_gates eco_parent_parity$slot $data] slot_odd($slot) slot_even($slot)
}

set write_absent [add_net eco_parent_write_absent]
set second_dropped [add_net eco_parent_second_dropped]
set keep_absent [add_net eco_parent_keep_absent]
move_loads $first_absent $write_absent
move_loads $second_absent $keep_absent
add_cell OR2x2_ASAP7_75t_R eco_parent_second_dropped A $second_absent B $slot_odd(1) Y $second_dropped
add_cell AO21x1_ASAP7_75t_R eco_parent_write_absent A1 $slot_odd(0) A2 $second_dropped B $first_absent \
  Y $write_absent
add_cell OR3x1_ASAP7_75t_R eco_parent_keep_absent A $second_absent B $slot_odd(0) C $slot_odd(1) Y $keep_absent

# Receive counters
set counter_reset [reset_near [instance {u_parent_rx.parent_in_count[0]$_SDFF_PP0_}]]
set first_taken [add_net eco_parent_first_taken]
set second_taken [add_net eco_parent_second_taken]
set first_bad [add_net eco_parent_first_bad]
set second_bad [add_net eco_parent_second_bad]
set one_bad [add_net eco_parent_one_bad]
add_cell INVx1_ASAP7_75t_R eco_parent_first_taken A $first_absent Y $first_taken
add_cell INVx1_ASAP7_75t_R eco_parent_second_taken A $second_absent Y $second_taken
add_cell NOR2x1_ASAP7_75t_R eco_parent_first_bad A $first_absent B $slot_even(0) Y $first_bad
add_cell NOR2x1_ASAP7_75t_R eco_parent_second_bad A $second_absent B $slot_even(1) Y $second_bad
add_cell XOR2x1_ASAP7_75t_R eco_parent_one_bad A $first_bad B $second_bad Y $one_bad

set counter_inputs [list \
  {u_parent_rx.parent_in_count[0]$_SDFF_PP0_} AND3x1_ASAP7_75t_R [list $first_taken $second_absent] \
  {u_parent_rx.parent_in_count[1]$_SDFF_PP0_} AND2x2_ASAP7_75t_R [list $second_taken] \
  {u_parent_rx.parent_parity_count[0]$_SDFF_PP0_} AND2x2_ASAP7_75t_R [list $one_bad] \
  {u_parent_rx.parent_parity_count[1]$_SDFF_PP0_} AND3x1_ASAP7_75t_R [list $first_bad $second_bad]]
set index 0
foreach {register master inputs} $counter_inputs {
  set flop [instance $register]
  set old [pin_net $flop D]
  set next [add_net eco_parent_count$index]
  reconnect [pin $flop D] $next
  set connections [list Y $next A $counter_reset B [lindex $inputs 0]]
  if {[llength $inputs] == 2} {
    lappend connections C [lindex $inputs 1]
  }
  add_cell $master eco_parent_count$index {*}$connections
  sweep [$old getName]
  incr index
}

# Receive buffer write data
# A good slot 1 behind a bad slot 0 is written into slot 0. Each select polarity drives its 32
# gates through two buffers, one for each half of the bus.
set buffer [instance u_parent_rx.u_buffer.u_ram]
for {set half 0} {$half < 2} {incr half} {
  foreach polarity {odd even} {
    set select($polarity,$half) [add_net eco_parent_move_${polarity}$half]
    add_cell BUFx4_ASAP7_75t_R eco_parent_move_${polarity}$half A [set slot_${polarity}(0)] \
      Y $select($polarity,$half)
  }
}
for {set bit 0} {$bit < 32} {incr bit} {
  set half [expr {$bit / 16}]
  set own [pin $buffer "wdata_in\[$bit\]"]
  set low [$own getNet]
  set high [pin_net $buffer "wdata_in\[[expr {$bit + 32}]\]"]
  set word [add_net eco_parent_word$bit]
  reconnect $own $word
  add_cell AO22x1_ASAP7_75t_R eco_parent_word$bit A1 $low A2 $select(even,$half) \
    B1 $high B2 $select(odd,$half) Y $word
}

puts "ECO: [llength $new_cells] cells added, [llength $removed_cells] removed,\
  [llength [lsort -unique $changed_nets]] nets made or reconnected"
puts "ECO: removed [join $removed_cells { }]"

if {[info exists ::env(MSR_ECO_NETLIST)]} {
  write_verilog -remove_cells [find_physical_only_masters] $::env(MSR_ECO_NETLIST)
  exit
}

# First place of each new cell
# A cell starts at the mean position of the cells and ports on its nets, taken in the order the
# cells were made, so that each tree follows its inputs.
proc place_near {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    error "[$inst getName] has no placed neighbour"
  }
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

foreach inst $new_cells {
  place_near $inst
}

# Legal sites for new cells alone
# Every cell of release 1.0 is locked while the new ones are legalized, then gets its status
# back, so that no released cell moves.
proc place_new {cells} {
  set names {}
  foreach inst $cells {
    dict set names [$inst getName] 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {![dict exists $names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "ECO: [llength $cells] new cells placed, [llength $held] cells held in place"
}

proc instance_names {} {
  set names {}
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

place_new $new_cells

# Routing of the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/parity_route_drc.rpt -verbose 1

# Setup of the new write paths
# The parity gates sit in front of the queue's write logic, whose released cells keep their
# places. Where a path misses, those cells take the faster threshold voltage of the same
# footprint, which moves nothing and needs no new wire.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/parity_routed.spef
read_spef $::env(RESULTS_DIR)/parity_routed.spef
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin 5
report_worst_slack -max

# Hold of the new counter paths
# Data pins have no minimum input delay, and the gates from a child's data pins to its two
# counter flops are fast. On these paths sign-off read hold up to 20 ps worse at the fast corner
# than this extraction, so a delay cell goes in front of each such counter input that has less
# than 25 ps, next to it, sized by what is missing (about 18, 26 and 34 ps at the fast corner).
# Only these pins get one: a general hold repair with that margin pads 200 released paths as
# well.
set before [instance_names]
global_route -start_incremental
for {set child 0} {$child < 16} {incr child} {
  set lane [expr {($child % 8) / 2}]
  set port [expr {($child % 2) + 2 * ($child / 8)}]
  set parity_error [instance "u_lane\[$lane\].u_ingress\[$port\].parity_error\$_SDFF_PP0_"]
  set inputs [list [$parity_error getName]/D eco_child${child}_taken_gate/B]
  foreach input $inputs suffix {error count} {
    set slack [get_property [get_pins $input] slack_min]
    puts [format "ECO: child %d %s input hold slack %.1f ps" $child $suffix $slack]
    if {$slack < 25} {
      set cell HB4xp67_ASAP7_75t_R
      if {$slack > 9} {
        set cell HB2xp67_ASAP7_75t_R
      } elseif {$slack > 1} {
        set cell HB3xp67_ASAP7_75t_R
      }
      insert_buffer -buffer_cell $cell -load_pins [get_pins $input] \
        -buffer_name eco_child${child}_${suffix}_hold -net_name eco_child${child}_${suffix}_held
    }
  }
}
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend hold_cells $inst
  }
}
puts "ECO: [llength $hold_cells] hold delay cells"
if {[llength $hold_cells]} {
  place_new $hold_cells
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/parity_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# Timing with extracted wires
# The delay cells can take setup from the paths they share, which the same swap of threshold
# voltage mends without touching the wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/parity_after.spef
read_spef $::env(RESULTS_DIR)/parity_after.spef
repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin 5
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -through [get_pins eco_*/Y] -format end -group_path_count 20
report_checks -path_delay min -corner fast -through [get_pins eco_*/Y] -format end -group_path_count 20
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
