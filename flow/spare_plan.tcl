# Spare plan: the cell of each kind, and each cluster's module, part of the floorplan and counts

set ::spare_plan_dir [file dirname [file normalize [info script]]]

proc read_spare_table {file columns} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set channel [open $file]
  gets $channel header
  if {[split $header ,] ne $columns} {
    close $channel
    error "$file does not have the columns [join $columns ,]"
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
  if {[llength $rows] == 0} {
    error "$file has no rows"
  }
  return $rows
}

# Kinds in the order of the table, each with its cell and the level its inputs are tied to
proc spare_kinds {{file ""}} {
  if {$file eq ""} {
    set file [file join $::spare_plan_dir spare_cells.csv]
  }
  set kinds [dict create]
  foreach row [read_spare_table $file {kind cell tie}] {
    lassign $row kind cell tie
    if {![regexp {^[a-z][a-z0-9]*$} $kind] || $tie ni {low high} || [dict exists $kinds $kind]} {
      error "$file: kind '$kind' with tie '$tie' cannot be used"
    }
    dict set kinds $kind [dict create cell $cell tie $tie]
  }
  return $kinds
}

# Clusters, each a dictionary of its group name, module, part ("slice 2, middle" or "west
# column") and the count of each kind
proc spare_plan {kinds {file ""}} {
  if {$file eq ""} {
    set file [file join $::spare_plan_dir spare_plan.csv]
  }
  set clusters {}
  set groups [dict create]
  foreach row [read_spare_table $file [concat {group instances part band} [dict keys $kinds]]] {
    set counts [lrange $row 4 end]
    lassign $row group instances part band
    set known [expr {($part eq "west column" && $band eq "") || ([regexp {^slice [0-3]$} $part] && $band in {north middle south})}]
    if {![regexp {^[a-z][a-z0-9_]*$} $group] || [dict exists $groups $group] || $instances eq "" || !$known} {
      error "$file: cluster '$group' of '$instances' in '$part' '$band' cannot be used"
    }
    set count_of [dict create]
    foreach kind [dict keys $kinds] count $counts {
      if {![string is digit -strict $count]} {
        error "$file: cluster $group has the count '$count' of $kind"
      }
      dict set count_of $kind $count
    }
    dict set groups $group 1
    lappend clusters [dict create group $group instances $instances \
      part [expr {$band eq "" ? $part : "$part, $band"}] counts $count_of]
  }
  return $clusters
}
