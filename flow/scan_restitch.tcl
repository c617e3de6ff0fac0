# Scan chains re-ordered along the clock tree, before the hold repair

# Each chain keeps its flops, lockup latches and ports. A hop across tree branches carries the
# derate of every stage below the common net, which reconvergence removal does not give back.

set block [ord::get_db_block]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Tree net above a clock net, through buffers, inverters and clock gates
proc tree_parent {net} {
  global tree_parent_of
  if {[info exists tree_parent_of($net)]} {
    return $tree_parent_of($net)
  }
  set parent ""
  if {[llength [$net getBTerms]] == 0} {
    set driver [driver_iterm $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set parent [input_net $inst CLK]
      } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} $master]} {
        set parent [input_net $inst A]
      }
      if {$parent eq "NULL"} {
        set parent ""
      }
    }
  }
  set tree_parent_of($net) $parent
  return $parent
}

proc tree_path {net} {
  set path [list $net]
  while {[set net [tree_parent $net]] ne ""} {
    lappend path $net
  }
  return $path
}

# Levels above the leaf of the first flop to the lowest net shared with the second
proc common_level {first second} {
  set other [tree_path [[$second findITerm CLK] getNet]]
  set level 0
  foreach net [tree_path [[$first findITerm CLK] getNet]] {
    if {[lsearch -exact $other $net] >= 0} {
      return $level
    }
    incr level
  }
  return -1
}

# Source of a scan input, back through buffers that repair put on the hop
proc scan_source {iterm buffers_name} {
  upvar $buffers_name buffers
  set net [$iterm getNet]
  while 1 {
    if {$net eq "NULL"} {
      utl::error FLW 920 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
    }
    if {[llength [$net getBTerms]]} {
      return [lindex [$net getBTerms] 0]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      utl::error FLW 921 "net [$net getName] on a scan hop has no driver"
    }
    set inst [$driver getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && ![string match scan_out_buffer_* [$inst getName]]} {
      lappend buffers $inst
      set net [input_net $inst A]
      continue
    }
    return $inst
  }
}

# Present chains, traced from the scan inputs
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set hop_buffers {}
array set next {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    set pin SI
  } elseif {[string match scan_lockup_* $name]} {
    set pin D
  } elseif {[string match scan_out_buffer_* $name]} {
    set pin A
  } else {
    continue
  }
  set source [scan_source [$inst findITerm $pin] hop_buffers]
  if {[info exists next($source)]} {
    utl::error FLW 922 "[$inst getName] and [$next($source) getName] share one scan source"
  }
  set next($source) $inst
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set element [$block findBTerm "scan_in\[$chain\]"]
  set elements {}
  while {[info exists next($element)]} {
    set element $next($element)
    lappend elements $element
    if {[string match scan_out_buffer_* [$element getName]]} {
      break
    }
  }
  if {[$element getName] ne "scan_out_buffer_$chain"} {
    utl::error FLW 923 "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend chains [lrange $elements 0 end-1]
}
set traced 0
foreach elements $chains {
  incr traced [llength $elements]
}
if {$traced != [array size next] - $chain_count} {
  utl::error FLW 924 "the chains hold $traced cells of [expr {[array size next] - $chain_count}] on scan hops"
}

# Hops by the tree level of their common net, and their wire
proc hop_summary {chains} {
  set dbu [[ord::get_db_block] getDefUnits]
  set levels [dict create]
  set wire 0
  foreach elements $chains {
    set previous NULL
    foreach element $elements {
      if {[string match scan_lockup_* [$element getName]]} {
        set previous NULL
        continue
      }
      if {$previous ne "NULL"} {
        dict incr levels [common_level $previous $element]
        lassign [$previous getLocation] x0 y0
        lassign [$element getLocation] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $element
    }
  }
  set text {}
  foreach level [lsort -integer [dict keys $levels]] {
    lappend text "$level:[dict get $levels $level]"
  }
  return "hops by common tree level [join $text { }], [format %.0f [expr {$wire / double($dbu)}]] um"
}
utl::report "Scan chains before re-ordering: [hop_summary $chains]"

# Order of one stretch of flops on one clock
# Leaf groups below the stretch's median row are walked east, the rest back west, each half in
# depth-first order of the tree, so both ends of a stretch stay at the west edge with the pins.
proc tree_order {flops eastward} {
  set children [dict create]
  set sum_x [dict create]
  set count [dict create]
  set leaves [dict create]
  set root ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend leaves $leaf $flop
    set x [lindex [$flop getLocation] 0]
    set below ""
    foreach net [tree_path $leaf] {
      dict incr count $net
      dict incr sum_x $net $x
      if {![dict exists $children $net]} {
        dict set children $net {}
      }
      if {$below ne "" && [lsearch -exact [dict get $children $net] $below] < 0} {
        dict lappend children $net $below
      }
      set below $net
    }
    if {$root eq ""} {
      set root $below
    } elseif {$root ne $below} {
      utl::error FLW 925 "flops of one stretch hang from two clock roots"
    }
  }
  set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
  set order {}
  set stack [list $root]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $leaves $net]} {
      set group {}
      foreach flop [dict get $leaves $net] {
        lappend group [list $flop [lindex [$flop getLocation] 0]]
      }
      foreach entry [lsort -integer $direction -index 1 $group] {
        lappend order [lindex $entry 0]
      }
    }
    set ranked {}
    foreach child [dict get $children $net] {
      lappend ranked [list $child [expr {double([dict get $sum_x $child]) / [dict get $count $child]}]]
    }
    foreach entry [lsort -real [expr {$eastward ? "-decreasing" : "-increasing"}] -index 1 $ranked] {
      lappend stack [lindex $entry 0]
    }
  }
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 926 "tree order holds [llength $order] of [llength $flops] flops"
  }
  return $order
}

proc stretch_order {flops} {
  set rows [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 1}]]
  set median [lindex $rows [expr {[llength $rows] / 2}]]
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set south {}
  set north {}
  dict for {leaf members} $groups {
    set rows [lmap flop $members {lindex [$flop getLocation] 1}]
    if {[tcl::mathop::+ {*}$rows] / double([llength $rows]) < $median} {
      lappend south {*}$members
    } else {
      lappend north {*}$members
    }
  }
  set order {}
  if {[llength $south]} {
    lappend order {*}[tree_order $south 1]
  }
  if {[llength $north]} {
    lappend order {*}[tree_order $north 0]
  }
  return $order
}

set new_chains {}
foreach elements $chains {
  set chain {}
  set stretch {}
  foreach element $elements {
    if {[string match scan_lockup_* [$element getName]]} {
      lappend chain {*}[stretch_order $stretch] $element
      set stretch {}
    } else {
      lappend stretch $element
    }
  }
  lappend chain {*}[stretch_order $stretch]

  # A chain must not end on the first stage of a synchronizer
  set last [llength $chain]
  while {[regexp {_sync\.stage\[0\]} [string map {\\ {}} [[lindex $chain [incr last -1]] getName]]]} {}
  lappend new_chains [concat [lreplace $chain $last $last] [lrange $chain $last $last]]
}

# New hops
proc place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation [expr {$x + [[$neighbour getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  set group [$neighbour getGroup]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set order [open $::env(RESULTS_DIR)/scan_order.tsv w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous NULL
  set position 0
  set lockups 0
  foreach element [lindex $new_chains $chain] {
    if {[string match scan_lockup_* [$element getName]]} {
      connect_pin $element D $net
      connect_pin $element CLK [[$previous findITerm CLK] getNet]
      place_beside $element $previous
      set net [[$element findITerm Q] getNet]
      incr lockups
      continue
    }
    connect_pin $element SI $net
    lassign [$element getLocation] x y
    set clock [lindex [tree_path [[$element findITerm CLK] getNet]] end]
    puts $order "$chain\t$position\t[$element getName]\t[[lindex [$clock getBTerms] 0] getName]\t$x\t$y"
    set net [[$element findITerm QN] getNet]
    set previous $element
    incr position
  }
  set buffer [$block findInst scan_out_buffer_$chain]
  connect_pin $buffer A $net
  place_beside $buffer $previous
  puts $report "$chain $position $lockups"
}
close $report
close $order

# Buffers left without loads on the old hops
# A buffer feeding another one is freed only once that one is gone, so the sweep repeats.
set removed 0
set hop_buffers [lsort -unique $hop_buffers]
set swept 1
while {$swept} {
  set swept 0
  set kept {}
  foreach buffer $hop_buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
      lappend kept $buffer
      continue
    }
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set swept 1
  }
  set hop_buffers $kept
}

set lengths [lmap elements $new_chains {llength [lsearch -all -inline -not -glob [lmap e $elements {$e getName}] scan_lockup_*]}]
utl::report "Scan chains after re-ordering: [hop_summary $new_chains]"
utl::report "Scan chains re-ordered: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops, $removed hop buffers removed"
