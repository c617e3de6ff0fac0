# Station places in the layout and the parts of the floorplan planned for them
# Needs flow/slices.tcl and scripts/bus_route.tcl, and index_stations run on a layout.

# The plan names each station by its label, as the station tables print it. A part is the west
# column, a slice, or pins; a band (north, middle or south) narrows a slice.
# A part in the north or south band also names the half of its slice, west or east, under the pins
# of the egress queue's own child.
proc read_station_parts {file} {
  set parts [dict create]
  foreach row [read_csv $file {station part band half}] {
    lassign $row station part band half
    set slice [regexp {^slice [0-3]$} $part]
    set outer [expr {$band in {north south}}]
    if {!($slice || $part in {{west column} pins}) || $band ni {{} north middle south} || ($band ne "" && !$slice)
        || $half ni {{} west east} || $outer != ($half ne "")} {
      error "$file: $station is planned in '$part' '$band' '$half', which is no part of the floorplan"
    }
    if {[dict exists $parts $station]} {
      error "$file lists $station twice"
    }
    set planned $part
    if {$band ne ""} {
      append planned ", $band"
    }
    if {$half ne ""} {
      append planned ", $half half"
    }
    dict set parts $station $planned
  }
  if {[dict size $parts] == 0} {
    error "$file lists no station"
  }
  return $parts
}

proc in_part {actual planned} {
  return [expr {$actual eq $planned || [string first "$planned, " $actual] == 0}]
}

# Centre and extent of every station group
proc station_places {} {
  set ::places [dict create]
  dict for {key members} $::station_group {
    dict for {object group} $members {
      set box [$object getBBox]
      dict lappend ::places [list $key $group] \
        [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  measure_bands
}

# The extent is taken over the middle 90% of the cells in each direction, so that a few cells
# placed away from the rest show in the centre but do not stretch the extent.
proc place_of {station group} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points [dict get $::places [list [station_key $station] $group]]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}$xs] / $count / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / $count / $dbu}]
  set low [expr {int(0.05 * ($count - 1) + 0.5)}]
  set high [expr {int(0.95 * ($count - 1) + 0.5)}]
  set width [expr {([lindex $xs $high] - [lindex $xs $low]) / $dbu}]
  set height [expr {([lindex $ys $high] - [lindex $ys $low]) / $dbu}]
  return [list $count $x $y $width $height]
}

# An egress queue planned in a half is placed in the half of its slice that holds its centre
proc placed_part {x y planned} {
  set part [floorplan_part $x $y]
  if {[string match "* half" $planned] && [regexp {^slice (\d), (north|south)$} $part -> lane]} {
    lassign [slice_span $lane] west_edge east_edge
    append part [expr {$x < ($west_edge + $east_edge) / 2 ? ", west half" : ", east half"}]
  }
  return $part
}
