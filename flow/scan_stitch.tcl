# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

# Clock port behind a flop, through clock gates and buffers
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    utl::error FLW 910 "Scan flop [$inst getName] has no scan enable"
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 911 "No clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y $clock]
}

# The largest domain fills the chains from the south, band by band. Every other domain is put as
# one block at the end of the northern chains, close to the AHB pins, so that only a few hops
# cross domains and need a lockup latch.
set main_clock ""
set flop_count 0
dict for {clock flops} $domains {
  incr flop_count [llength $flops]
  if {$main_clock eq "" || [llength $flops] > [llength [dict get $domains $main_clock]]} {
    set main_clock $clock
  }
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# Order along slices of a pitch across one axis, alternating direction within each slice
proc serpentine {flops axis pitch descending} {
  set other [expr {3 - $axis}]
  set slices [dict create]
  foreach flop $flops {
    dict lappend slices [expr {int(floor([lindex $flop $axis] / double($pitch)))}] $flop
  }
  set order {}
  set upward 1
  foreach slice [lsort -integer {*}[expr {$descending ? "-decreasing" : ""}] [dict keys $slices]] {
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index $other [dict get $slices $slice]]
    set upward [expr {!$upward}]
  }
  return $order
}

set dbu [$block getDefUnits]
set others {}
dict for {clock flops} $domains {
  if {$clock ne $main_clock} {
    lappend others {*}[serpentine $flops 2 [expr {2 * $dbu}] 1]
  }
}

# Each band runs east in its southern half and back west in its northern half, so both ends of a
# chain lie on the west edge with the scan pins.
set main_flops [lsort -integer -index 2 [dict get $domains $main_clock]]
set chains {}
set start 0
set remaining_others $others
for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
  set length [lindex $lengths $chain]
  set tail [lrange $remaining_others end-[expr {$length - 1}] end]
  set remaining_others [lrange $remaining_others 0 end-[llength $tail]]
  lset lengths $chain [expr {$length - [llength $tail]}]
  set tails($chain) $tail
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $main_flops $start [expr {$start + [lindex $lengths $chain] - 1}]]
  incr start [llength $band]
  if {[llength $band] == 0} {
    lappend chains $tails($chain)
    continue
  }
  set half [expr {[llength $band] / 2}]
  set south [lrange $band 0 [expr {$half - 1}]]
  set north [lrange $band $half end]
  set pitch [expr {max($dbu, [lindex $band end 2] - [lindex $band 0 2])}]
  lappend chains [concat [serpentine $south 1 $pitch 0] [serpentine $north 1 $pitch 1] $tails($chain)]
}

# A chain must not end on the first stage of a synchronizer, whose output would then reach a port
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set last [llength $flops]
  while {[regexp {_sync\.stage\[0\]} [string map {\\ {}} [[lindex $flops [incr last -1] 0] getName]]]} {}
  lset chains $chain [concat [lreplace $flops $last $last] [lrange $flops $last $last]]
}

# New cells stand beside a flop and join its group, because the lane regions are exclusive
proc place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation [expr {$x + [[$neighbour getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  set group [$neighbour getGroup]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Hops
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set order [open $::env(RESULTS_DIR)/scan_order.tsv w]
set lockups 0
set wire 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  set previous NULL
  set previous_clock ""
  set chain_lockups 0
  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y clock

    # A lockup latch, open while the launching clock is low, holds the launched bit for half a
    # cycle, so the hop to the other domain keeps its hold margin whatever the skew between them.
    if {$previous ne "NULL" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$chain_lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $net
      place_beside $latch $previous
      incr chain_lockups
    }

    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    if {$previous ne "NULL"} {
      lassign [$previous getLocation] previous_x previous_y
      set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    puts $order "$chain\t$position\t[$inst getName]\t$clock\t$x\t$y"
    set net [output_net $inst QN "scan_${chain}_$position"]
    set previous $inst
    set previous_clock $clock
    incr position
  }

  # The port's tie cell gives way to a buffer from the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} {
        utl::error FLW 912 "scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
      }
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  place_beside $buffer $previous

  puts $report "$chain [llength [lindex $chains $chain]] $chain_lockups"
  incr lockups $chain_lockups
}
close $report
close $order

# Supply pins of the new cells
global_connect

set shortest [tcl::mathfunc::min {*}[lmap flops $chains {llength $flops}]]
set longest [tcl::mathfunc::max {*}[lmap flops $chains {llength $flops}]]
utl::report "Scan chains: $chain_count chains of $shortest to $longest flops, $lockups lockup latches, [format %.0f [expr {$wire / double($dbu)}]] um of hops"

# Spare cells come after the chains, so that no spare flop joins one
source [file join [file dirname [info script]] spares.tcl]
