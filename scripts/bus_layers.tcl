# Routed length of each planned bus by layer, station to station, and its share on the bus's layer pair

set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize [file join $script_dir .. flow]]
source [file join $flow_dir bus_nets.tcl]
source [file join $script_dir bus_route.tcl]
foreach {variable default} [list MSR_BUS_PLAN $::bus_plan_file MSR_BUS_STATIONS [file join $flow_dir bus_stations.csv]] {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    set ::env($variable) $default
  }
}
set ::bus_plan_file [file normalize $::env(MSR_BUS_PLAN)]
set minimum_share 80.0

# Anything that stops the measurement fails the check
proc give_up {message} {
  puts "FAIL  cannot measure: $message"
  exit 1
}

if {[catch {
  foreach lef $::env(MSR_LEFS) {
    read_lef $lef
  }
  if {![file readable $::env(MSR_DEF)]} {
    error "cannot read $::env(MSR_DEF)"
  }
  read_def $::env(MSR_DEF)
} message]} {
  give_up $message
}

if {[catch {measure_buses $::bus_plan_file $::env(MSR_BUS_STATIONS)} result]} {
  give_up $result
}
lassign $result plan hops
set layers [routing_layers]

# Launch registers of the flow's layer setting
set problems [dict create]
foreach bus [bus_plan] {
  lassign $bus name pattern pair
  if {[llength [bus_start_nets $pattern]] == 0} {
    dict lappend problems $name "the plan's net pattern $pattern matches nothing"
  }
}

# Buses
set segment_count [dict create]
foreach segment [segment_keys] {
  dict incr segment_count [dict get [lindex $hops [lindex $segment 0]] bus]
}
set rows {}
dict for {name entry} $plan {
  set pair [dict get $entry pair]
  set lengths [lengths_of $::bus_length $name $layers]
  set total 0.0
  set on_pair 0.0
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
    if {$layer in $pair} {
      set on_pair [expr {$on_pair + $length}]
    }
  }
  set share [expr {$total > 0 ? 100.0 * $on_pair / $total : 0.0}]
  set nets [expr {[dict exists $::bus_nets $name] ? [dict size [dict get $::bus_nets $name]] : 0}]
  set segments [expr {[dict exists $segment_count $name] ? [dict get $segment_count $name] : 0}]

  foreach layer $pair {
    if {$layer ni $layers} {
      dict lappend problems $name "$layer is no routing layer"
    }
  }
  if {[llength $pair] != 2} {
    dict lappend problems $name "no layer pair"
  }
  if {$total == 0} {
    dict lappend problems $name "no routed length between its stations"
  } elseif {$share < $minimum_share} {
    dict lappend problems $name [format "%.1f%% on %s, at least %.0f%%" $share [join $pair /] $minimum_share]
  }
  lappend rows [list $name [join $pair /] $segments $nets $total $on_pair $share $lengths]
}
foreach line $::unloaded {
  dict lappend problems [lindex [split $line :] 0] [string trim [join [lrange [split $line :] 1 end] :]]
}
foreach line $::broken {
  dict lappend problems wire $line
}

# Report
puts "Bus plan [file tail $::bus_plan_file] with [file tail $::env(MSR_BUS_STATIONS)] on [file tail $::env(MSR_DEF)]"
puts ""
puts [format "%-6s %-16s %-5s %8s %6s %11s %11s %8s" result bus pair segments nets total_um on_pair_um share_%]
foreach row $rows {
  lassign $row name pair segments nets total on_pair share
  puts [format "%-6s %-16s %-5s %8d %6d %11.1f %11.1f %8.1f" [expr {[dict exists $problems $name] ? "FAIL" : "pass"}] \
    $name $pair $segments $nets $total $on_pair $share]
}

puts ""
set header [format "%-16s" bus]
foreach layer $layers {
  append header [format " %9s" $layer]
}
puts "$header   (um)"
foreach row $rows {
  lassign $row name pair segments nets total on_pair share lengths
  set line [format "%-16s" $name]
  dict for {layer length} $lengths {
    append line [format " %9.1f" $length]
  }
  puts $line
}

# Launch nets, which the flow holds to the pair, and the nets of the repeaters behind them
puts ""
puts [format "%-16s %14s %9s %14s %9s %14s %9s" bus launch_um share_% repeater_um share_% gate_um share_%]
foreach row $rows {
  lassign $row name pair
  set line [format "%-16s" $name]
  foreach kind {launch repeater gate} {
    set total 0.0
    set on_pair 0.0
    dict for {layer length} [lengths_of $::driver_length [list $name $kind] $layers] {
      set total [expr {$total + $length}]
      if {$layer in [split $pair /]} {
        set on_pair [expr {$on_pair + $length}]
      }
    }
    append line [format " %14.1f %9.1f" $total [expr {$total > 0 ? 100.0 * $on_pair / $total : 0.0}]]
  }
  puts $line
}

# Segments
puts ""
puts [format "%-16s %-10s %-30s %-34s %5s %9s %8s" bus path from to nets length_um share_%]
foreach segment [segment_keys] {
  lassign $segment hop_id from to
  set hop [lindex $hops $hop_id]
  set pair [dict get $plan [dict get $hop bus] pair]
  set total 0.0
  set on_pair 0.0
  dict for {layer length} [lengths_of $::segment_length $segment $layers] {
    set total [expr {$total + $length}]
    if {$layer in $pair} {
      set on_pair [expr {$on_pair + $length}]
    }
  }
  puts [format "%-16s %-10s %-30s %-34s %5d %9.1f %8.1f" [dict get $hop bus] [dict get $hop path] $from $to \
    [dict size [dict get $::segment_nets $segment]] $total [expr {$total > 0 ? 100.0 * $on_pair / $total : 0.0}]]
}

puts ""
if {$::far_pins > 0} {
  puts "note  $::far_pins load pins met by the nearest wire point within 1 um, not on the pin"
}
dict for {name lines} $problems {
  foreach line [lsort -unique $lines] {
    puts "FAIL  $name: $line"
  }
}
set failed [llength [lsearch -all -inline -not -exact [dict keys $problems] wire]]
puts "[expr {[llength $rows] - $failed}] of [llength $rows] buses pass"
exit [expr {[dict size $problems] > 0 || [llength $rows] == 0}]
