# Bus stations against the parts of the floorplan planned for them

set script_dir [file dirname [file normalize [info script]]]
set root [file dirname $script_dir]
source [file join $root flow slices.tcl]
source [file join $script_dir bus_route.tcl]
source [file join $script_dir station_places.tcl]

set passed 0
set failed 0
proc result {ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $detail"
  } else {
    incr ::failed
    puts "FAIL  $detail"
  }
}

if {[catch {
  foreach lef $::env(MSR_LEFS) {
    read_lef $lef
  }
  if {![file readable $::env(MSR_DEF)]} {
    error "cannot read $::env(MSR_DEF)"
  }
  read_def $::env(MSR_DEF)

  set plan [dict create]
  foreach row [read_csv $::env(MSR_BUS_PLAN) {name nets width stations layers}] {
    dict set plan [lindex $row 0] {}
  }
  set hops [read_stations $::env(MSR_BUS_STATIONS) $plan]
  set parts [read_station_parts $::env(MSR_STATION_PARTS)]
  index_stations $hops
  station_places
} message]} {
  puts "FAIL  cannot check: $message"
  exit 1
}

# Every station of the bus plan, once for each pattern, in the order of the plan
set checked [dict create]
set found [dict create]
foreach hop $hops {
  foreach end {from to} {
    set station [dict get $hop $end]
    set key [station_key $station]
    if {[dict exists $checked $key]} {
      continue
    }
    dict set checked $key 1
    set bus [dict get $hop bus]
    set members [expr {[dict exists $::station_group $key] ? [dict get $::station_group $key] : {}}]
    if {[dict size $members] == 0} {
      result 0 "$bus: [dict get $station label] matches nothing ([dict get $station pattern])"
      continue
    }
    foreach group [lsort -unique -dictionary [dict values $members]] {
      dict set found $group 1
      if {![dict exists $parts $group]} {
        result 0 "$bus: $group has no planned part in $::env(MSR_STATION_PARTS)"
        continue
      }
      set planned [dict get $parts $group]
      if {[dict get $station port]} {
        result [expr {$planned eq "pins"}] "$bus: $group are pins, planned in $planned"
        continue
      }
      lassign [place_of $station $group] count x y
      set part [placed_part $x $y $planned]
      result [in_part $part $planned] [format "%s: %s, centre of %d cells at (%.1f, %.1f) in %s, planned in %s" \
        $bus $group $count $x $y $part $planned]
    }
  }
}

# A planned station that the layout lacks is a fault of the plan or of the names
foreach group [dict keys $parts] {
  if {![dict exists $found $group]} {
    result 0 "$group is planned in [dict get $parts $group], but no station of the bus plan has that name"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
