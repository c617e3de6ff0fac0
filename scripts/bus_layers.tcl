# Routed length of each planned bus by layer, and its share on the bus's layer pair

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir bus_nets.tcl]
if {[info exists ::env(MSR_BUS_PLAN)] && $::env(MSR_BUS_PLAN) ne ""} {
  set ::bus_plan_file [file normalize $::env(MSR_BUS_PLAN)]
}

foreach lef $::env(MSR_LEFS) {
  read_lef $lef
}
read_def $::env(MSR_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}

# Length by layer of one net's routed wire
# Only the segments between points are counted, so vias and patches add nothing. A branch
# starts at the junction it names, while a short or virtual path starts afresh at its own first
# point, because its link to the junction is no metal.
set decoder [odb::dbWireDecoder]
proc wire_lengths {wire} {
  set lengths [dict create]
  set points [dict create]
  set previous {}
  $::decoder begin $wire
  while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set previous [dict get $points [$::decoder getJunctionValue]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$::decoder getPoint] x y
      if {$previous ne {}} {
        lassign $previous previous_x previous_y
        dict incr lengths [[$::decoder getLayer] getName] [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      }
      set previous [list $x $y]
      dict set points [$::decoder getJunctionId] $previous
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict set points [$::decoder getJunctionId] $previous
    }
  }
  return $lengths
}

# Measure every bus
set minimum_share 80.0
set rows {}
set failed {}
foreach bus [bus_plan] {
  lassign $bus name pattern pair
  set nets [bus_nets $pattern]
  set layer_lengths [dict create]
  set unrouted {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    dict for {layer length} [wire_lengths $wire] {
      dict incr layer_lengths $layer $length
    }
  }

  set total 0
  set on_pair 0
  dict for {layer length} $layer_lengths {
    incr total $length
    if {$layer in $pair} {
      incr on_pair $length
    }
  }
  set share [expr {$total > 0 ? 100.0 * $on_pair / $total : 0.0}]

  set problems {}
  foreach layer $pair {
    if {$layer ni $routing_layers} {
      lappend problems "$layer is no routing layer"
    }
  }
  if {[llength $pair] != 2} {
    lappend problems "no layer pair"
  }
  if {[llength $nets] == 0} {
    lappend problems "no nets found"
  }
  if {[llength $unrouted] > 0} {
    lappend problems "[llength $unrouted] nets without wire [lrange $unrouted 0 2]"
  }
  if {$share < $minimum_share} {
    lappend problems [format "%.1f%% on %s, at least %.0f%%" $share [join $pair /] $minimum_share]
  }
  if {[llength $problems] > 0} {
    lappend failed $name
  }
  lappend rows [list $name [join $pair /] [llength $nets] $total $on_pair $share $layer_lengths $problems]
}

# Report
puts "Bus plan [file tail $::bus_plan_file] on [file tail $::env(MSR_DEF)]"
puts ""
puts [format "%-6s %-16s %-5s %6s %11s %11s %8s" result bus pair nets total_um on_pair_um share_%]
foreach row $rows {
  lassign $row name pair count total on_pair share layer_lengths problems
  puts [format "%-6s %-16s %-5s %6d %11.1f %11.1f %8.1f" [expr {[llength $problems] ? "FAIL" : "pass"}] \
    $name $pair $count [expr {double($total) / $dbu}] [expr {double($on_pair) / $dbu}] $share]
}

puts ""
set header [format "%-16s" bus]
foreach layer $routing_layers {
  append header [format " %9s" $layer]
}
puts "$header   (um)"
foreach row $rows {
  lassign $row name pair count total on_pair share layer_lengths problems
  set line [format "%-16s" $name]
  foreach layer $routing_layers {
    set length [expr {[dict exists $layer_lengths $layer] ? [dict get $layer_lengths $layer] : 0}]
    append line [format " %9.1f" [expr {double($length) / $dbu}]]
  }
  puts $line
}

puts ""
foreach row $rows {
  lassign $row name pair count total on_pair share layer_lengths problems
  foreach problem $problems {
    puts "FAIL  $name: $problem"
  }
}
puts "[expr {[llength $rows] - [llength $failed]}] of [llength $rows] buses pass"
exit [expr {[llength $failed] > 0 || [llength $rows] == 0}]
