# Clock trunk of clk from the clock entry to one tap per slice, sourced before the tree

source [file join [file dirname [info script]] slices.tcl]

set block [ord::get_db_block]
lassign [core_box] core_west core_south core_east core_north

# Trunk row and channels
# The trunk runs along the middle of the bank band, and its buffers stand in the channels
# between the banks, one every quarter slice. Its wires pass over the banks.
set band_south inf
set band_north -inf
set banks {}
foreach inst [macros_of fakeram7_256x32] {
  set box [$inst getBBox]
  set band_south [expr {min($band_south, [microns [$box yMin]])}]
  set band_north [expr {max($band_north, [microns [$box yMax]])}]
  lappend banks [list [microns [$box xMin]] [microns [$box xMax]]]
}
set trunk_y [expr {($band_south + $band_north) / 2}]

set channels {}
set previous_east ""
foreach bank [lsort -real -index 0 $banks] {
  lassign $bank west east
  if {$previous_east ne "" && $west - $previous_east > 4.0} {
    lappend channels [expr {($previous_east + $west) / 2}]
  }
  set previous_east $east
}
if {[llength $channels] != 8} {
  utl::error FLW 930 "Expected two channels per slice between the banks, found [llength $channels]."
}

# H over the slices
# Channel 2L is the west channel of slice L, and each slice's tap stands there, 17 um west of
# the slice's middle, which a bank pair fills. The centre of the H is the channel halfway
# between the taps of slices 0 and 3. Each half runs 105 um from there to the outer tap and
# passes the inner one on the way, so every slice tap is two buffers from the spine. The west
# column's tap stands on the west half too, in the channel between the taps of slices 0 and 1,
# because its own tree is the shallowest and would come earlier still if fed from the spine.
proc channel_between {channels first second} {
  set middle [expr {([lindex $channels $first] + [lindex $channels $second]) / 2}]
  set best ""
  foreach channel $channels {
    if {$best eq "" || abs($channel - $middle) < abs($best - $middle)} {
      set best $channel
    }
  }
  return $best
}
set centre_x [channel_between $channels 0 6]

# Spine stop in the west column, east of the parent buffers
set parent_east $core_west
foreach inst [macros_of fakeregfile_64x64] {
  set parent_east [expr {max($parent_east, [microns [[$inst getBBox] xMax]])}]
}
set west_x [expr {($parent_east + $core_west + $::west_column_width) / 2}]

# Buffers and nets
# The channels are fences of their lanes' logic, and take no cell outside its group. A buffer
# placed in a fence joins its group, or legalizing moves it out to the band's edge.
proc join_fence {inst} {
  lassign [$inst getLocation] x y
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        return
      }
    }
  }
}

proc trunk_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  set x [expr {round($x * $micron - [$master getWidth] / 2)}]
  $buffer setLocation $x [expr {round($y * $micron)}]
  $buffer setPlacementStatus PLACED
  join_fence $buffer
  return $net
}

# Spine from the clock entry to the centre
# One buffer at the entry, then one on the trunk row at the farthest stop within reach: the
# west column's free part or a channel. A span of 100 um took twice the delay of one of 70 um.
set reach 70.0
set clock_net [[$block findBTerm clk] getNet]
set loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set entry_box [[lindex [$clock_net getBTerms] 0] getBBox]
set x [microns [expr {([$entry_box xMin] + [$entry_box xMax]) / 2}]]
set y $core_south
set net [trunk_buffer clock_trunk_entry $x $y $clock_net]
set stage 0
while {abs($centre_x - $x) + abs($trunk_y - $y) > $reach} {
  set next ""
  foreach stop [list $west_x {*}$channels] {
    if {$stop > $x && $stop - $x + abs($trunk_y - $y) <= $reach} {
      set next $stop
    }
  }
  if {$next eq ""} {
    utl::error FLW 931 "No stop within $reach um of the clock trunk at $x um."
  }
  set x $next
  set y $trunk_y
  set net [trunk_buffer clock_trunk_spine_$stage $x $y $net]
  incr stage
}

# Halves and taps
set half_net(0) [trunk_buffer clock_trunk_centre_west $centre_x $trunk_y $net]
set half_net(1) [trunk_buffer clock_trunk_centre_east $centre_x $trunk_y $net]
set tap_x(west) [channel_between $channels 0 2]
for {set lane 0} {$lane < 4} {incr lane} {
  set tap_x($lane) [lindex $channels [expr {2 * $lane}]]
}
foreach {part half} {west 0 0 0 1 0 2 1 3 1} {
  set tap_net($part) [trunk_buffer clock_tap_$part $tap_x($part) $trunk_y $half_net($half)]
}

# Sinks to the tap of their part, by location
lassign [slice_span 0] slice_west slice_east
set slice_width [expr {$slice_east - $slice_west}]
foreach iterm $loads {
  set x [microns [lindex [[$iterm getInst] getLocation] 0]]
  if {$x < $slice_west} {
    set part west
  } else {
    set part [expr {min(3, int(($x - $slice_west) / $slice_width))}]
  }
  $iterm disconnect
  $iterm connect $tap_net($part)
}

# Branches behind the clock gates, then the taps
# Given a list of nets, the tree builder leaves every net that is not in it alone, so the
# gated nets and the fabric clock are named too. In one list with the taps, the gated branches
# were not balanced against the free registers beside their gate (224 ps of skew at SS). Built
# here first, they count at the gate's clock pin when the flow's own call builds the taps'
# trees. That call reads CTS_ARGS after this hook, so the tap nets are added there.
set root_nets {}
foreach part {west 0 1 2 3} {
  lappend root_nets $tap_net($part)
}
lappend root_nets [[$block findBTerm hclk] getNet]
set gated_nets {}
set queue $root_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL" && [lsearch -exact $gated_nets $gated] < 0} {
        lappend gated_nets $gated
        lappend queue $gated
      }
    }
  }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [lmap net $gated_nets {$net getName}]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [lmap net $root_nets {$net getName}]]]

foreach part {west 0 1 2 3} {
  set sinks [expr {[llength [$tap_net($part) getITerms]] - 1}]
  utl::report [format "Clock tap %s at %.1f um: %d sinks" $part $tap_x($part) $sinks]
}
utl::report "Clock trunk: [llength $gated_nets] gated branches built ahead of the taps"
