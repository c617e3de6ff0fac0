# Station regions: west column, slice counters and egress queues held in their planned parts

source [file join [file dirname [info script]] slices.tcl]

lassign [core_box] core_west core_south core_east core_north
lassign [site_size] site_width row_height
set halo $::env(MACRO_ROWS_HALO_Y)
set strip [expr {8 * $row_height}]

# Box edges go onto the sites and rows, so that legalization finds whole rows in every fence
proc on_grid {value origin grid} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

proc fence {name pattern boxes {type EXCLUSIVE}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [core_box] core_west core_south
  lassign [site_size] site_width row_height
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [on_grid $x0 $core_west $site_width]
    set x1 [on_grid $x1 $core_west $site_width]
    set y0 [on_grid $y0 $core_south $row_height]
    set y1 [on_grid $y1 $core_south $row_height]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }

  set group [odb::dbGroup_create $region "${name}_logic"]
  set area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL" && [regexp $pattern [plain_name $inst]]} {
      $group addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  if {[llength [$group getInsts]] == 0} {
    utl::error FLW 910 "Region $name: no cell matches $pattern."
  }
  set room 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
  }
  utl::report [format "Region %s: %d cells, %.0f um2 in %.0f um2 (%.0f%%)" \
    $name [llength [$group getInsts]] $area $room [expr {100 * $area / $room}]]
}

# West column
# East of the parent buffers a strip of 2.16 um stays outside the fence, and so does the corner
# west of it. The port buffers of the west pins belong to no module, and the fence would
# otherwise push them out of the column, away from their pins. The parent link's logic, with
# the stations of the long buses to and from the lanes, takes the part of the column beside the
# banks and a little beyond, where its buffers and pins are. Those buses then run over the banks, where M6 is nearly
# free, and not through the egress bands. The AHB slave and the west counters take the rest.
set banks [macros_of fakeram7_256x32]
set middle_bottom [expr {[tcl::mathfunc::min {*}[lmap bank $banks {microns [[$bank getBBox] yMin]}]] - $halo}]
set middle_top [expr {[tcl::mathfunc::max {*}[lmap bank $banks {microns [[$bank getBBox] yMax]}]] + $halo}]
set buffers_east [tcl::mathfunc::max {*}[lmap buffer [macros_of fakeregfile_64x64] {microns [[$buffer getBBox] xMax]}]]
set column_west [expr {$buffers_east + $halo + $strip}]
set column_east [expr {$core_west + $::west_column_width}]
set parent_bottom [expr {$middle_bottom - 20 * $row_height}]
set parent_top [expr {$middle_top + 20 * $row_height}]
fence parent_link {^u_parent_(rx|tx)\.} [list [list $column_west $parent_bottom $column_east $parent_top]]
fence west_column {^u_(ahb_slave|fabric_reset)\.|^u_counters\[4\]\.} \
  [list [list $column_west $core_south $column_east $parent_bottom] [list $column_west $parent_top $column_east $core_north]]

# Counters of each slice
# Two boxes at the middle of the slice, one in each band, between the egress queues of its
# children. Without them the placer draws the counters of every slice toward the collector in
# the west column, and that pile pushes the egress queues of slice 0 east.
set counter_width 12.96
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [slice_span $lane] slice_west slice_east
  set west_edge [expr {($slice_west + $slice_east - $counter_width) / 2}]
  set east_edge [expr {$west_edge + $counter_width}]
  fence "counters${lane}" "^u_counters\\\[$lane\\\]\\." [list \
    [list $west_edge [expr {$middle_top + $strip}] $east_edge [expr {$core_north - $strip}]] \
    [list $west_edge [expr {$core_south + $strip}] $east_edge [expr {$middle_bottom - $strip}]]]
}

# Egress queues
set egress_regions $::env(MSR_EGRESS_REGIONS)
if {$egress_regions ni {INCLUSIVE EXCLUSIVE none}} {
  utl::error FLW 915 "MSR_EGRESS_REGIONS is $egress_regions, not INCLUSIVE, EXCLUSIVE or none."
}
# Each queue is held in the half of its band under its own child's pins, between the counters box
# and the slice edge. The strip left on every side keeps room for the repeaters of the lane result
# bus, the clock and hold buffers and, next to the pins, the port buffers, none of which belong to
# the queue.
set pin_places [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^child_(?:in|out)_(valid|ready|data)\[(\d+)\]$} [$bterm getName] -> kind bit]} {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
      utl::error FLW 913 "Pin [$bterm getName] is not placed, so its egress queue has no half yet."
    }
    set child [expr {$kind eq "data" ? $bit / 32 : $bit}]
    set box [$bterm getBBox]
    dict lappend pin_places $child [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]]]
  }
}
for {set child 0} {$child < 16} {incr child} {
  if {![dict exists $pin_places $child]} {
    utl::error FLW 914 "Child $child has no pins to hold its egress queue under."
  }
  set places [dict get $pin_places $child]
  set pin_x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set lane 3
  while {$lane > 0 && $pin_x < [lindex [slice_span $lane] 0]} {
    incr lane -1
  }
  lassign [slice_span $lane] slice_west slice_east
  set slice_middle [expr {($slice_west + $slice_east) / 2}]
  if {$pin_x < $slice_middle} {
    set west_edge [expr {$slice_west + $strip}]
    set east_edge [expr {$slice_middle - $counter_width / 2 - $strip}]
  } else {
    set west_edge [expr {$slice_middle + $counter_width / 2 + $strip}]
    set east_edge [expr {$slice_east - $strip}]
  }
  if {[lindex $places 0 1] > $middle_top} {
    set box [list $west_edge [expr {$middle_top + $strip}] $east_edge [expr {$core_north - $strip}]]
  } else {
    set box [list $west_edge [expr {$core_south + $strip}] $east_edge [expr {$middle_bottom - $strip}]]
  }
  if {$egress_regions ne "none"} {
    fence "egress${child}" "^u_egress\\\[$child\\\]\\." [list $box] $egress_regions
  }
}
