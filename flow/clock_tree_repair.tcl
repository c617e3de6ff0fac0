# After the clock tree: SRAM clocks on the register tree, port budgets from the tree, timing repair

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Nets below the root through buffers and an even number of inverters that drive flop clock
# pins. Branches behind clock gates are left out, since the SRAMs are clocked free.
proc register_leaf_nets {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$parity ^ [is_inverter $inst]}]]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {DFF|SDF} [[$inst getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops && !$parity && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAM clocks on the register tree
# Each SRAM clock pin gets a buffer of its own beside the nearest leaf buffer of its clock, on
# the same input net, so it is clocked at the depth of the registers around it. Hanging the
# pin (25 fF) on a leaf net itself would slow that leaf's registers.
set block [ord::get_db_block]
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set sram [$block findInst $inst_name]
  set pin [$sram findITerm $pin_name]
  set root [$block findNet $root_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$sram getBBox]

  set nearest NULL
  set best_distance inf
  foreach leaf [register_leaf_nets $root] {
    set driver [[driver_iterm $leaf] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set nearest $driver
      set best_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no register leaf net under $root_name for $inst_name/$pin_name"
  }

  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_net_$count]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input_net }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $pin connect $net

  # Beside the pin, outside the macro; detailed placement makes it legal.
  set micron [$block getDbUnitsPerMicron]
  set step [expr {2 * $micron}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $step}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "$inst_name/$pin_name: buffer [[$nearest getMaster] getName] beside [$nearest getName],\
    [format %.1f [expr {double($best_distance) / $micron}]] um off"
  incr count
}
global_connect

# Port budgets from the tree's arrivals
# The flow's copy of the SDC leaves scan_en free; so does this one.
set ::clock_tree_built 1
set ::scan_enable_free 1
source $::env(MSR_SDC)
set_propagated_clock [all_clocks]

# Setup at the slow corner, hold at the fast one
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold in shift mode
# Shift times both clocks as one pair, and the fabric tree is about 200 ps shorter than the
# main one, so the paths between them miss hold there. The functional constraints cut hold on
# these crossings and never ask for it. Naming a mode drops the constraints read so far, and only
# the first mode named is timed at every corner, so the functional constraints come back last, as
# a mode of their own, for the rest of the flow to write out.
read_sdc -mode shift $::env(MSR_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
report_worst_slack -min

read_sdc -mode func $::env(MSR_SDC)
set_propagated_clock [all_clocks]
set_mode func
