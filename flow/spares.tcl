# Spare cells for metal-only changes, in clusters beside the control logic

source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] spare_plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign [site_size] site_width row_height
measure_bands
set kinds [spare_kinds]
set clusters [spare_plan $kinds]

# Cells of every module that the plan names, by instance path
set modules [dict create]
foreach cluster $clusters {
  dict set modules [dict get $cluster instances] {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set path ""
  foreach piece [split [plain_name $inst] .] {
    set path [expr {$path eq "" ? $piece : "$path.$piece"}]
    if {[dict exists $modules $path]} {
      dict lappend modules $path $inst
    }
  }
}

# Supply side of the ties
proc output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  utl::error FLW 931 "[$master getName] has no output pin."
}

set tie_masters [dict create low [$db findMaster TIELOx1_ASAP7_75t_R] high [$db findMaster TIEHIx1_ASAP7_75t_R]]
dict for {kind entry} $kinds {
  if {[$db findMaster [dict get $entry cell]] eq "NULL"} {
    utl::error FLW 932 "Spare kind $kind: no cell [dict get $entry cell] in the libraries."
  }
}

# Each cluster sits at the module's cell nearest the centre of its cells in the planned part,
# in a block four cells wide, and joins that cell's placement group. The detailed placer then
# legalizes it into free sites around that point.
set total 0
set ties 0
foreach cluster $clusters {
  set group [dict get $cluster group]
  set part [dict get $cluster part]
  set members {}
  foreach inst [dict get $modules [dict get $cluster instances]] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[floorplan_part [expr {$x / $dbu}] [expr {$y / $dbu}]] eq $part} {
      lappend members [list $inst $x $y]
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 933 "Spare cluster $group: no cell of [dict get $cluster instances] in $part."
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  set anchor [lindex [lsort -real -index 0 [lmap member $members {
    list [expr {hypot([lindex $member 1] - $centre_x, [lindex $member 2] - $centre_y)}] [lindex $member 0]
  }]] 0 1]
  lassign [$anchor getLocation] anchor_x anchor_y
  set placement_group [$anchor getGroup]

  set nets [dict create]
  set cells {}
  dict for {level master} $tie_masters {
    set tie [odb::dbInst_create $block $master "spare_${group}_tie_$level"]
    set net [odb::dbNet_create $block "spare_${group}_$level"]
    [$tie findITerm [output_pin $master]] connect $net
    dict set nets $level $net
    lappend cells $tie
    incr ties
  }
  dict for {kind entry} $kinds {
    set master [$db findMaster [dict get $entry cell]]
    set net [dict get $nets [dict get $entry tie]]
    for {set index 0} {$index < [dict get $cluster counts $kind]} {incr index} {
      set spare [odb::dbInst_create $block $master "spare_${group}_${kind}_$index"]
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend cells $spare
      incr total
    }
  }

  # Repair must neither remove nor buffer them, and a net can only be marked once it is whole
  dict for {level net} $nets {
    $net setDoNotTouch 1
  }

  set column_pitch [expr {round(1.08 * $dbu)}]
  set row_pitch [expr {round($row_height * $dbu)}]
  set position 0
  foreach cell $cells {
    $cell setLocation [expr {$anchor_x + ($position % 4) * $column_pitch}] [expr {$anchor_y + ($position / 4) * $row_pitch}]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    if {$placement_group ne "NULL"} {
      $placement_group addInst $cell
    }
    incr position
  }
}

# Supply pins of the new cells
global_connect

utl::report "Spare cells: $total in [llength $clusters] clusters, with $ties tie cells"
