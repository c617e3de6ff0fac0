# Slice geometry shared by the floorplan scripts and the floorplan check

# The west column holds the parent link, both parent buffers and the AHB slave. The four lane
# slices share the rest of the core equally, lane 0 at the west.
set ::west_column_width 30.0

proc microns {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc slice_span {lane} {
  lassign [core_box] llx lly urx ury
  set width [expr {($urx - $llx - $::west_column_width) / 4.0}]
  set west_edge [expr {$llx + $::west_column_width + $lane * $width}]
  return [list $west_edge [expr {$west_edge + $width}]]
}

proc site_size {} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  return [list [microns [$site getWidth]] [microns [$site getHeight]]]
}

# Flat names keep the RTL hierarchy with escaped brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Lane and bank of a table bank macro, such as u_lane[2].u_bank[1].u_ram
proc lane_and_bank {inst} {
  if {![regexp {u_lane\[(\d+)\].*bank\[(\d+)\]} [plain_name $inst] -> lane bank]} {
    utl::error FLW 901 "Table bank [plain_name $inst] has no lane and bank in its name."
  }
  return [list $lane $bank]
}

proc lane_of {inst} {
  if {[regexp {^u_lane\[(\d+)\]\.} [plain_name $inst] -> lane]} {
    return $lane
  }
  return -1
}

# The middle band is the height of the table banks
proc measure_bands {} {
  set banks [macros_of fakeram7_256x32]
  if {[llength $banks] == 0} {
    error "the layout has no table banks"
  }
  set ::middle_bottom [tcl::mathfunc::min {*}[lmap bank $banks {microns [[$bank getBBox] yMin]}]]
  set ::middle_top [tcl::mathfunc::max {*}[lmap bank $banks {microns [[$bank getBBox] yMax]}]]
}

# Part of the floorplan that holds a point, once measure_bands has run
proc floorplan_part {x y} {
  lassign [core_box] llx
  if {$x < $llx + $::west_column_width} {
    return "west column"
  }
  set lane 3
  for {set candidate 0} {$candidate < 4} {incr candidate} {
    if {$x < [lindex [slice_span $candidate] 1]} {
      set lane $candidate
      break
    }
  }
  if {$y > $::middle_top} {
    return "slice $lane, north"
  } elseif {$y < $::middle_bottom} {
    return "slice $lane, south"
  }
  return "slice $lane, middle"
}
