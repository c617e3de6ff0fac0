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

# SRAM clock gates on the register tree
# Each SRAM clock gate drives its pin through a buffer, since the gate alone gave the pin a slew
# of 380 ps at the slow corner. The gate's clock pin goes on the input net of the parent of the
# nearest leaf buffer of its clock, the net that fed the SRAM's own buffer in release 1.3, and gate
# and buffer stand beside the SRAM pin. They take about 30 ps more than that buffer alone, so the
# SRAMs are now clocked with their registers rather than a stage ahead, and their inputs take
# about 1,000 more hold buffers (50 ps of SRAM hold time). One level higher, the earliest SRAM came
# 85 ps ahead of the latest register at the slow corner, past the skew limit of 80 ps.
set sram_clock_levels 1
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set count 0
foreach entry $::sram_clock_gates {
  lassign $entry inst_name pin_name gate_name root_name
  set sram [$block findInst $inst_name]
  set pin [$sram findITerm $pin_name]
  set gate [$block findInst $gate_name]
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
  set tap [$nearest getName]
  for {set level 0} {$level < $sram_clock_levels} {incr level} {
    set driver [driver_iterm $input_net]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]] || [is_inverter [$driver getInst]]} break
    set tap [[$driver getInst] getName]
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    }
  }
  [$gate findITerm CLK] connect $input_net

  set gated_net [$pin getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$count]
  set net [odb::dbNet_create $block sram_clock_net_$count]
  $net setSigType CLOCK
  $pin disconnect
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $gated_net }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $pin connect $net

  # The buffer beside the pin, outside the macro, and the gate four rows below it, toward the
  # channel's logic. The clock pins sit at the banks' top corners, where the macro blocks half of
  # M4, and with the gate beside the buffer global routing overflowed on M4 there.
  # Detailed placement makes them legal.
  set step [expr {2 * $micron}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $step - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  $gate setLocation $x [expr {$pin_y - 4 * $row_height}]
  $gate setPlacementStatus PLACED
  puts "$inst_name/$pin_name: gate $gate_name and buffer [[$nearest getMaster] getName] beside\
    [$nearest getName], [format %.1f [expr {double($best_distance) / $micron}]] um off, fed beside $tap"
  incr count
}
global_connect

# Fabric clock delayed to the main clock's insertion
# The fabric tree is about 200 ps shorter than the main one at the slow corner. In shift mode
# both clocks are timed as one pair, so every path from hclk to clk then needs that much hold
# delay (about 440 buffers, and the hold miss at scan_out[15]). A chain of SLVT buffers at the
# hclk port gives it once. It is matched at the fast corner, where hold is tightest, and runs
# about 30 ps long at the slow one. The crossings in func are timed without clock latency, and
# the AHB budgets follow the fabric tree's mean arrival.
proc mean_clock_latency {clock scene} {
  set head "($clock ^) r "
  set latencies {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend latencies [expr {($early + $late) / 2}]
    }
  }
  if {![llength $latencies]} {
    error "no register latency of $clock"
  }
  expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set main_latency ""
foreach corner [sta::scenes] {
  set latency [mean_clock_latency clk [$corner name]]
  if {$main_latency eq "" || $latency < $main_latency} {
    set main_latency $latency
    set scene [$corner name]
  }
}
set fabric_latency [mean_clock_latency hclk $scene]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set fabric_net [[$block findBTerm hclk] getNet]
set stage_delay 0.0
set stages 0
while {$fabric_latency + $stage_delay / 2 < $main_latency} {
  if {$stages == 40} {
    error "40 delay stages bring hclk only to $fabric_latency ps of $main_latency ps"
  }
  set loads {}
  foreach iterm [$fabric_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set buffer [odb::dbInst_create $block $delay_master fabric_clock_delay_$stages]
  set net [odb::dbNet_create $block fabric_clock_delay_net_$stages]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $fabric_net }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr stages
  estimate_parasitics -placement
  set previous $fabric_latency
  set fabric_latency [mean_clock_latency hclk $scene]
  set stage_delay [expr {$fabric_latency - $previous}]
}
global_connect
puts [format "hclk delayed by %d stages: mean register latency %.1f ps against %.1f ps for clk (%s)" \
  $stages $fabric_latency $main_latency $scene]

# Scan chains along the tree
source $::env(MSR_ROOT)/flow/scan_restitch.tcl

# Port budgets from the tree's arrivals
# The flow's copy of the SDC leaves scan_en free; so does this one.
set ::clock_tree_built 1
set ::scan_enable_free 1
source $::env(MSR_SDC)
set_propagated_clock [all_clocks]

# Port nets
# Each port keeps the one buffer that the placement gave it. The repairs may neither take that
# buffer out nor pad the port's own net, which would slow every long path behind the buffer too.
# Ports without such a buffer (the scan ports, added after placement) keep their nets free, so
# that their hold repair can still put one there.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  $net setDoNotTouch 1
  incr port_nets
}
puts "port nets kept from the repairs: $port_nets"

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
