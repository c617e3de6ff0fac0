# Routed length of the planned buses, station to station, split by segment and layer

# Plan files
proc read_csv {file columns} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set channel [open $file]
  gets $channel header
  if {[lrange [split $header ,] 0 [expr {[llength $columns] - 1}]] ne $columns} {
    close $channel
    error "$file does not start with the columns [join $columns ,]"
  }
  set rows {}
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != [llength $columns]} {
      close $channel
      error "$file line $number has [llength $fields] fields, not [llength $columns]"
    }
    lappend rows $fields
  }
  close $channel
  return $rows
}

# Station chains
# Each bus has one or more paths, and each path lists its stations in order. A segment runs from
# one station of a path to the next. A pattern with "port:" names block pins. A station's label
# takes the pattern's captures, so that "egress queue %s" becomes "egress queue 5".
proc read_stations {file plan} {
  set hops {}
  set previous {}
  foreach row [read_csv $file {bus path station pattern}] {
    lassign $row bus path label pattern
    if {![dict exists $plan $bus]} {
      error "$file names bus $bus, which the bus plan does not have"
    }
    set port [regexp {^port:(.*)$} $pattern -> pattern]
    if {[catch {regexp -- $pattern ""}]} {
      error "$file: bad pattern $pattern for $bus"
    }
    set station [dict create bus $bus label $label pattern $pattern port $port]
    if {$previous ne {} && [dict get $previous bus] eq $bus && [dict get $previous path] eq $path} {
      lappend hops [dict create bus $bus path $path from [dict get $previous station] to $station]
    }
    set previous [dict create bus $bus path $path station $station]
  }
  set covered [lsort -unique [lmap hop $hops {dict get $hop bus}]]
  foreach bus [dict keys $plan] {
    if {$bus ni $covered} {
      error "$file has no segment for bus $bus"
    }
  }
  return $hops
}

proc station_group {station name} {
  set match [regexp -inline -- [dict get $station pattern] $name]
  if {$match eq ""} {
    return ""
  }
  set captures [lsearch -all -inline -not -exact [lrange $match 1 end] ""]
  set label [dict get $station label]
  set holes [regexp -all {%s} $label]
  if {$holes != [llength $captures]} {
    return "$label [join $captures .]"
  }
  return [format $label {*}$captures]
}

# Cells and pins
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} [$master getName]]
}

# A clock gate of a station is one of its loads, but launches nothing
proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc is_station_cell {master} {
  return [expr {[$master isSequential] || [$master getType] eq "BLOCK"}]
}

# Scan and clock pins never carry a bus
proc is_functional_input {iterm} {
  if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} {
    return 0
  }
  set pin [[$iterm getMTerm] getName]
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    return 1
  }
  return [expr {$pin ni {SI SE CLK}}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Station index
# Every register, macro and pin that a station pattern matches, with its group for that station
proc index_stations {hops} {
  set block [ord::get_db_block]
  set stations {}
  foreach hop $hops {
    foreach end {from to} {
      set station [dict get $hop $end]
      set key [list [dict get $station pattern] [dict get $station port]]
      dict set stations $key $station
    }
  }
  set ::station_members [dict create]
  set ::station_group [dict create]
  set registers {}
  foreach inst [$block getInsts] {
    if {[is_station_cell [$inst getMaster]]} {
      lappend registers [list [plain_name $inst] $inst]
    }
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [list [$bterm getName] $bterm]
  }
  dict for {key station} $stations {
    dict set ::station_members $key {}
    set candidates [expr {[dict get $station port] ? $ports : $registers}]
    foreach candidate $candidates {
      lassign $candidate name object
      set group [station_group $station $name]
      if {$group ne ""} {
        dict lappend ::station_members $key $object
        dict set ::station_group $key $object $group
      }
    }
  }
}

proc station_key {station} {
  return [list [dict get $station pattern] [dict get $station port]]
}

proc group_of {station object} {
  set key [station_key $station]
  if {[dict exists $::station_group $key $object]} {
    return [dict get $::station_group $key $object]
  }
  return ""
}

# Stations that a logic gate feeds, through logic, up to the next registers, macros or pins
proc gate_reach {inst station} {
  set key [list $inst [station_key $station]]
  if {[info exists ::reach($key)]} {
    return $::reach($key)
  }
  set ::reach($key) {}
  set groups [dict create]
  foreach net [output_nets $inst] {
    foreach group [net_reach $net $station] {
      dict set groups $group 1
    }
  }
  set ::reach($key) [dict keys $groups]
  return $::reach($key)
}

proc net_reach {net station} {
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![is_functional_input $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_station_cell [$inst getMaster]]} {
      set group [group_of $station $inst]
      set group [expr {$group eq "" ? {} : [list $group]}]
    } else {
      set group [gate_reach $inst $station]
    }
    foreach item $group {
      dict set groups $item 1
    }
  }
  foreach bterm [$net getBTerms] {
    set group [group_of $station $bterm]
    if {$group ne ""} {
      dict set groups $group 1
    }
  }
  return [dict keys $groups]
}

# Nets of one segment
# From a station the bit is followed through buffers and inverters to its loads. A load is a
# register, macro or pin of the next station, or a logic gate whose outputs reach one. Into an
# output pin the nets behind the last gate are followed too, since the port enable gate sits
# between the port register and the pin by design. Each net keeps the loads of its own sinks,
# so that its wire can be split between segments later.
proc trace_hop {hop hop_id} {
  set from [dict get $hop from]
  set to [dict get $hop to]
  set through_logic [dict get $to port]
  set sources [dict get $::station_members [station_key $from]]
  if {[llength $sources] == 0} {
    error "[dict get $hop bus]: no register or pin matches [dict get $from pattern]"
  }
  if {[llength [dict get $::station_members [station_key $to]]] == 0} {
    error "[dict get $hop bus]: no register or pin matches [dict get $to pattern]"
  }
  set unloaded {}
  foreach source $sources {
    if {![dict get $from port] && [is_clock_gate [$source getMaster]]} {
      continue
    }
    set from_group [group_of $from $source]
    if {[dict get $from port]} {
      set nets [expr {[$source getNet] eq "NULL" ? {} : [list [$source getNet]]}]
    } else {
      set nets [output_nets $source]
    }
    set reached 0
    foreach net $nets {
      if {[llength [trace_net $net $hop_id $from_group $to $through_logic]] > 0} {
        set reached 1
      }
    }
    if {!$reached} {
      lappend unloaded [plain_name $source]
    }
  }
  return $unloaded
}

# Returns the groups of the next station that the net reaches, and records the net
proc trace_net {net hop_id from_group to through_logic} {
  set name [$net getName]
  set key [list $name $hop_id]
  if {[info exists ::traced($key)]} {
    add_source $name $hop_id $from_group
    return $::traced($key)
  }
  set ::net_object($name) $net
  set ::traced($key) {}
  set groups [dict create]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![is_functional_input $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_station_cell $master]} {
      set reach [group_of $to $inst]
      set reach [expr {$reach eq "" ? {} : [list $reach]}]
    } elseif {[is_repeater $master] || $through_logic} {
      set reach {}
      foreach next [output_nets $inst] {
        lappend reach {*}[trace_net $next $hop_id $from_group $to $through_logic]
        dict set ::net_children $key [$next getName] 1
      }
      set reach [lsort -unique $reach]
    } else {
      set reach [gate_reach $inst $to]
    }
    if {[llength $reach] > 0} {
      lappend sinks [list $iterm $reach]
      foreach group $reach {
        dict set groups $group 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      continue
    }
    set group [group_of $to $bterm]
    if {$group ne ""} {
      lappend sinks [list $bterm [list $group]]
      dict set groups $group 1
    }
  }
  set ::traced($key) [dict keys $groups]
  if {[llength $sinks] > 0} {
    dict set ::net_records $name $hop_id from $from_group 1
    dict set ::net_records $name $hop_id sinks $sinks
  }
  return $::traced($key)
}

# A net met again from another station passes that station on to the nets behind it
proc add_source {name hop_id from_group} {
  if {![dict exists $::net_records $name $hop_id sinks] || [dict exists $::net_records $name $hop_id from $from_group]} {
    return
  }
  dict set ::net_records $name $hop_id from $from_group 1
  if {[dict exists $::net_children [list $name $hop_id]]} {
    foreach child [dict keys [dict get $::net_children [list $name $hop_id]]] {
      add_source $child $hop_id $from_group
    }
  }
}

# Wire of one net as a graph
# The router writes every wire piece as its own path, so pieces are joined where their points
# meet, and a piece is split where another piece or a via lands on it.
set ::decoder [odb::dbWireDecoder]

proc wire_graph {wire} {
  set decoder $::decoder
  set junctions [dict create]
  set pieces {}
  set vias {}
  set points [dict create]
  set previous {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set previous [dict get $junctions [$decoder getJunctionValue]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      dict set points $layer "$x $y" 1
      if {$previous ne {} && [lindex $previous 0] eq $layer} {
        lappend pieces [list $layer {*}[lrange $previous 1 2] $x $y]
      }
      set previous [list $layer $x $y]
      dict set junctions [$decoder getJunctionId] $previous
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign [lrange $previous 1 2] x y
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      dict set points $bottom "$x $y" 1
      dict set points $top "$x $y" 1
      lappend vias [list $bottom $top $x $y]
      set next [expr {[lindex $previous 0] eq $bottom ? $top : $bottom}]
      set previous [list $next $x $y]
      dict set junctions [$decoder getJunctionId] $previous
    }
  }

  set edges {}
  foreach piece $pieces {
    lassign $piece layer x1 y1 x2 y2
    set cuts [list [list $x1 $y1] [list $x2 $y2]]
    foreach point [dict keys [dict get $points $layer]] {
      lassign $point x y
      if {$x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2)} {
        lappend cuts [list $x $y]
      } elseif {$y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2)} {
        lappend cuts [list $x $y]
      }
    }
    set cuts [lsort -unique [lsort -integer -index 1 [lsort -integer -index 0 $cuts]]]
    set cuts [lsort -integer -index [expr {$x1 == $x2 ? 1 : 0}] $cuts]
    for {set i 1} {$i < [llength $cuts]} {incr i} {
      lassign [lindex $cuts [expr {$i - 1}]] ax ay
      lassign [lindex $cuts $i] bx by
      lappend edges [list "$layer $ax $ay" "$layer $bx $by" $layer [expr {abs($bx - $ax) + abs($by - $ay)}]]
    }
  }
  foreach via $vias {
    lassign $via bottom top x y
    lappend edges [list "$bottom $x $y" "$top $x $y" "" 0]
  }
  set adjacent [dict create]
  foreach edge $edges {
    lassign $edge a b layer length
    dict lappend adjacent $a [list $b $layer $length]
    dict lappend adjacent $b [list $a $layer $length]
  }
  return $adjacent
}

# Nodes of the wire on a pin, the nearest one when none lies on it
proc pin_nodes {adjacent terminal} {
  set box [$terminal getBBox]
  set margin 20
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  set inside {}
  set nearest {}
  set best {}
  foreach node [dict keys $adjacent] {
    lassign $node layer x y
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      lappend inside $node
    }
    set distance [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $node
    }
  }
  if {[llength $inside] > 0} {
    return [list $inside 0]
  }
  return [list [list $nearest] $best]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Length of each net's wire toward each segment
# The wire is walked from the driver as a tree. Each piece counts for every segment whose load
# lies beyond it, so a trunk shared by several queues counts in each of their segments, but
# only once in the bus. Pieces toward scan pins and other loads count nowhere.
proc measure_nets {hops} {
  set ::segment_length [dict create]
  set ::segment_nets [dict create]
  set ::bus_length [dict create]
  set ::driver_length [dict create]
  set ::bus_nets [dict create]
  set ::broken {}
  set ::far_pins 0
  dict for {name records} $::net_records {
    set net $::net_object($name)
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend ::broken "$name has no wire"
      continue
    }
    set adjacent [wire_graph $wire]
    set driver [driver_of $net]
    if {$driver eq "" || [dict size $adjacent] == 0} {
      lappend ::broken "$name has no driver or no wire"
      continue
    }

    # Kind of driver, to tell the launch nets from those of the repeaters behind them
    if {[catch {$driver getInst} driver_inst]} {
      set driver_kind launch
    } elseif {[is_station_cell [$driver_inst getMaster]]} {
      set driver_kind launch
    } elseif {[is_repeater [$driver_inst getMaster]]} {
      set driver_kind repeater
    } else {
      set driver_kind gate
    }

    # Tree from the driver
    lassign [pin_nodes $adjacent $driver] roots distance
    if {$distance > 1000} {
      lappend ::broken "$name: wire ends [expr {$distance / 1000.0}] um from its driver"
      continue
    }
    set parent [dict create]
    foreach root $roots {
      dict set parent $root {}
    }
    set queue $roots
    while {[llength $queue] > 0} {
      set next {}
      foreach node $queue {
        foreach link [dict get $adjacent $node] {
          lassign $link other layer length
          if {![dict exists $parent $other]} {
            dict set parent $other [list $node $layer $length]
            lappend next $other
          }
        }
      }
      set queue $next
    }

    # Segments beyond each piece
    set served [dict create]
    dict for {hop_id record} $records {
      if {![dict exists $record sinks]} {
        continue
      }
      set hop [lindex $hops $hop_id]
      set froms [dict keys [dict get $record from]]
      foreach sink [dict get $record sinks] {
        lassign $sink terminal groups
        set segments {}
        foreach from_group $froms {
          foreach group $groups {
            lappend segments [list $hop_id $from_group $group]
          }
        }
        lassign [pin_nodes $adjacent $terminal] nodes distance
        set reached [lsearch -all -inline -not -exact [lmap node $nodes {expr {[dict exists $parent $node] ? $node : ""}}] ""]
        if {[llength $reached] == 0} {
          lappend ::broken "$name: wire does not reach a load pin"
          continue
        }
        if {$distance > 1000} {
          lappend ::broken "$name: wire ends [expr {$distance / 1000.0}] um from a load pin"
          continue
        } elseif {$distance > 0} {
          incr ::far_pins
        }
        set node [lindex $reached 0]
        while {[dict get $parent $node] ne {}} {
          set known [expr {[dict exists $served $node] ? [dict get $served $node] : {}}]
          set added 0
          foreach segment $segments {
            if {$segment ni $known} {
              lappend known $segment
              set added 1
            }
          }
          if {!$added} {
            break
          }
          dict set served $node $known
          set node [lindex [dict get $parent $node] 0]
        }
      }
    }

    # Lengths by layer
    set counted [dict create]
    dict for {node segments} $served {
      lassign [dict get $parent $node] up layer length
      if {$length == 0} {
        continue
      }
      set buses [dict create]
      foreach segment $segments {
        dict incr ::segment_length [list $segment $layer] $length
        dict set buses [dict get [lindex $hops [lindex $segment 0]] bus] 1
        dict set counted $segment 1
      }
      foreach bus [dict keys $buses] {
        dict incr ::bus_length [list $bus $layer] $length
        dict incr ::driver_length [list [list $bus $driver_kind] $layer] $length
        if {[info exists ::bus_pieces]} {
          lappend ::bus_pieces($bus) [list $layer {*}[lrange $node 1 2] {*}[lrange $up 1 2]]
        }
      }
    }
    foreach segment [dict keys $counted] {
      dict set ::segment_nets $segment $name 1
      dict set ::bus_nets [dict get [lindex $hops [lindex $segment 0]] bus] $name 1
    }
  }
}

# The whole measurement on the layout in memory
# Returns the hops, and leaves the figures in the globals of measure_nets.
proc measure_buses {plan_file stations_file} {
  set plan [dict create]
  foreach row [read_csv $plan_file {name nets width stations layers}] {
    lassign $row name pattern width stations layers
    dict set plan $name [dict create pattern $pattern width $width pair [split $layers /]]
  }
  if {[dict size $plan] == 0} {
    error "$plan_file lists no bus"
  }
  set hops [read_stations $stations_file $plan]
  index_stations $hops

  set ::net_records [dict create]
  set ::net_children [dict create]
  set ::unloaded {}
  set hop_id 0
  foreach hop $hops {
    foreach source [trace_hop $hop $hop_id] {
      lappend ::unloaded "[dict get $hop bus]: $source reaches no [dict get $hop to label]"
    }
    incr hop_id
  }
  measure_nets $hops

  # Every station must be reached
  set hop_id 0
  foreach hop $hops {
    set key [station_key [dict get $hop to]]
    set wanted [lsort -unique [dict values [dict get $::station_group $key]]]
    set found [lsort -unique [lmap segment [segment_keys] {expr {[lindex $segment 0] == $hop_id ? [lindex $segment 2] : [continue]}}]]
    foreach group $wanted {
      if {$group ni $found} {
        lappend ::unloaded "[dict get $hop bus]: no routed segment reaches $group"
      }
    }
    incr hop_id
  }
  return [list $plan $hops]
}

# Layer lengths of one segment or bus in um
proc lengths_of {lengths key layers} {
  set result [dict create]
  foreach layer $layers {
    set length [expr {[dict exists $lengths [list $key $layer]] ? [dict get $lengths [list $key $layer]] : 0}]
    dict set result $layer [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  return $result
}

proc routing_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

# Segments in the order of the plan, numbered stations in numeric order
proc segment_keys {} {
  set keys {}
  dict for {key length} $::segment_length {
    lappend keys [lindex $key 0]
  }
  return [lsort -unique -dictionary $keys]
}
