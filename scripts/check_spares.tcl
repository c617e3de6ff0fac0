# Spare cells of a placed or routed DEF against the spare plan: count, kinds and part of each
# cluster and region, inputs on the cluster's tie nets, outputs open, flops off scan and clock

set script_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $script_dir] flow]
source [file join $flow_dir slices.tcl]
source [file join $flow_dir spare_plan.tcl]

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
  set kinds [spare_kinds [expr {[info exists ::env(MSR_SPARE_CELLS)] ? $::env(MSR_SPARE_CELLS) : ""}]]
  set clusters [spare_plan $kinds [expr {[info exists ::env(MSR_SPARE_PLAN)] ? $::env(MSR_SPARE_PLAN) : ""}]]

  # Spares taken by changes, each with its reason
  set used_file [expr {[info exists ::env(MSR_SPARES_USED)] ? $::env(MSR_SPARES_USED) : [file join $flow_dir spares_used.csv]}]
  if {![file readable $used_file]} {
    error "cannot read $used_file"
  }
  set used [dict create]
  set header ""
  set number 0
  set channel [open $used_file]
  foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {$header eq ""} {
      set header $line
      if {$header ne "instance,reason"} {
        error "$used_file does not have the columns instance,reason"
      }
    } elseif {![regexp {^(spare_[a-z0-9_]+),(.*\S.*)$} $line -> name reason] || [dict exists $used $name]} {
      error "$used_file line $number cannot be used: $line"
    } else {
      dict set used $name [string trim $reason]
    }
  }
  close $channel
  if {$header eq ""} {
    error "$used_file has no header"
  }

  foreach lef $::env(MSR_LEFS) {
    read_lef $lef
  }
  if {![file readable $::env(MSR_DEF)]} {
    error "cannot read $::env(MSR_DEF)"
  }
  read_def $::env(MSR_DEF)
  measure_bands
} message]} {
  puts "FAIL  cannot check: $message"
  exit 1
}
set block [ord::get_db_block]

# Plan by cluster, and by region and kind
set planned [dict create]
set region_plan [dict create]
foreach cluster $clusters {
  dict set planned [dict get $cluster group] $cluster
  dict for {kind count} [dict get $cluster counts] {
    dict incr region_plan [list [dict get $cluster part] $kind] $count
  }
}

# Group, kind and index of a spare cell by its name, the longest group that fits
proc parse_spare {name} {
  set best ""
  foreach group [dict keys $::planned] {
    if {[string first "spare_${group}_" $name] == 0 && [string length $group] > [string length $best]} {
      set best $group
    }
  }
  if {$best eq ""} {
    return {}
  }
  set rest [string range $name [string length "spare_${best}_"] end]
  if {[regexp {^tie_(low|high)$} $rest -> level]} {
    return [list $best tie $level]
  }
  if {[regexp {^([a-z][a-z0-9]*)_(\d+)$} $rest -> kind index] && [dict exists $::kinds $kind]
      && $index < [dict get $::planned $best counts $kind]} {
    return [list $best $kind $index]
  }
  return {}
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : "net [string map {\\ {}} [$net getName]]"}]
}

# Cluster whose tie net this is, or none
proc tie_group {net} {
  if {$net ne "NULL" && [regexp {^spare_(.+)_(low|high)$} [plain_name $net] -> group] && [dict exists $::planned $group]} {
    return $group
  }
  return ""
}

# Every spare cell in the layout
# A used spare is counted in taken rather than found. Its pins may go on any net but a tie net,
# since an output there shorts the tie cell. Only the inputs that the change leaves tied may stay
# on their own cluster's tie nets.
set found [dict create]
set taken [dict create]
set idle [dict create]
set found_ties 0
set other_cells 0
set connection_faults 0
set spare_flops 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set master [$inst getMaster]
  if {![string match spare_* $name]} {
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
      incr other_cells
    }
    continue
  }
  set parsed [parse_spare $name]
  if {[llength $parsed] == 0} {
    result 0 "$name is named as a spare cell but belongs to no cluster and kind of the plan"
    continue
  }
  lassign $parsed group kind detail
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set part [floorplan_part $x $y]
  set planned_part [dict get $planned $group part]
  if {$part ne $planned_part} {
    result 0 [format "%s at (%.1f, %.1f) in %s, planned in %s" $name $x $y $part $planned_part]
  }

  # Tie cells drive only inputs of their own cluster's spares
  if {$kind eq "tie"} {
    incr found_ties
    set expected [expr {$detail eq "low" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
    if {[$master getName] ne $expected} {
      result 0 "$name is [$master getName], not $expected"
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [plain_name $net] ne "spare_${group}_$detail" || [llength [$net getBTerms]] > 0} {
        result 0 "$name drives [net_name $net], not the tie net spare_${group}_$detail alone"
        incr connection_faults
        continue
      }
      foreach load [$net getITerms] {
        set load_name [plain_name [$load getInst]]
        if {$load ne $iterm && ([lindex [parse_spare $load_name] 0] ne $group || [lindex [parse_spare $load_name] 1] eq "tie"
            || ![$load isInputSignal])} {
          result 0 "$name drives [net_name $net], which reaches $load_name [[$load getMTerm] getName]"
          incr connection_faults
        }
      }
    }
    continue
  }

  set is_used [dict exists $used $name]
  if {$is_used} {
    dict set taken $group $kind $detail $part
  } else {
    dict set found $group $kind $detail $part
  }
  set expected [dict get $kinds $kind cell]
  if {[$master getName] ne $expected} {
    result 0 "$name is [$master getName], not $expected"
  }
  if {[$master isSequential]} {
    if {!$is_used} {
      incr spare_flops
    }
    if {[$master findMTerm SI] ne "NULL" || [$master findMTerm SE] ne "NULL"} {
      result 0 "$name is a scan flop, which a chain could take"
      incr connection_faults
    }
  }

  # Inputs on the cluster's tie net of the kind's level, outputs open
  set tie_net "spare_${group}_[dict get $kinds $kind tie]"
  set untouched 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      set fault [expr {$net eq "NULL" || [plain_name $net] ne $tie_net}]
      set message "$name $pin is on [net_name $net], not on the tie net $tie_net"
    } elseif {[$iterm isOutputSignal]} {
      set fault [expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)}]
      set message "$name $pin drives [net_name $net], which must stay open"
    } else {
      continue
    }
    set tied_to [tie_group $net]
    if {$is_used && $tied_to ne "" && [$iterm isOutputSignal]} {
      result 0 "$name $pin shorts the tie net [plain_name $net]"
      incr connection_faults
    } elseif {$is_used && $tied_to ne "" && $tied_to ne $group} {
      result 0 "$name $pin is on the tie net [plain_name $net] of another cluster"
      incr connection_faults
    } elseif {$fault && !$is_used} {
      result 0 $message
      incr connection_faults
    }
    set untouched [expr {$untouched && !$fault}]
  }
  if {$is_used} {
    dict set idle $name $untouched
  }
}

# Used spares: in the layout and connected
dict for {name reason} $used {
  set parsed [parse_spare $name]
  if {[llength $parsed] == 0 || [lindex $parsed 1] eq "tie"} {
    result 0 "$name is listed as used but is no spare cell of the plan"
  } elseif {![dict exists $idle $name]} {
    result 0 "$name is listed as used but is not in the layout"
  } elseif {[dict get $idle $name]} {
    result 0 "$name is listed as used but every input is tied and its output open, so the list is stale"
  } else {
    result 1 "$name is used ($reason)"
  }
}

# Clusters, the used spares apart
set found_cells 0
set used_cells 0
foreach cluster $clusters {
  set group [dict get $cluster group]
  set missing {}
  set count 0
  set used_count 0
  dict for {kind planned_count} [dict get $cluster counts] {
    for {set index 0} {$index < $planned_count} {incr index} {
      if {[dict exists $found $group $kind $index]} {
        incr count
      } elseif {[dict exists $taken $group $kind $index]} {
        incr used_count
      } else {
        lappend missing "${kind}_$index"
      }
    }
  }
  incr found_cells $count
  incr used_cells $used_count
  foreach level {low high} {
    if {[$block findInst "spare_${group}_tie_$level"] eq "NULL"} {
      lappend missing "tie_$level"
    }
  }
  set and_used [expr {$used_count ? " and $used_count used" : ""}]
  result [expr {[llength $missing] == 0}] \
    "$group: $count spare cells$and_used in [dict get $cluster part][expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
}

# Regions: count and mix of kinds by place, each kind held to its plan less the used ones
set placed [dict create]
set placed_used [dict create]
foreach {cells tally} [list $found placed $taken placed_used] {
  dict for {group by_kind} $cells {
    dict for {kind by_index} $by_kind {
      dict for {index part} $by_index {
        dict incr $tally [list $part $kind]
      }
    }
  }
}
set parts [lsort -unique [lmap key [concat [dict keys $region_plan] [dict keys $placed]] {lindex $key 0}]]
foreach part $parts {
  set mix {}
  set total 0
  set used_total 0
  set planned_total 0
  set same 1
  foreach kind [dict keys $kinds] {
    set key [list $part $kind]
    set planned_count [expr {[dict exists $region_plan $key] ? [dict get $region_plan $key] : 0}]
    set used_count [expr {[dict exists $placed_used $key] ? [dict get $placed_used $key] : 0}]
    set want [expr {$planned_count - $used_count}]
    set have [expr {[dict exists $placed $key] ? [dict get $placed $key] : 0}]
    incr total $have
    incr used_total $used_count
    incr planned_total $planned_count
    lappend mix [expr {$have == $want ? "$kind $have" : "$kind $have of $want"}]
    set same [expr {$same && $have == $want}]
  }
  set and_used [expr {$used_total ? " and $used_total used" : ""}]
  result $same "$part: $total spare cells$and_used, planned $planned_total ([join $mix {, }])"
}

# Connections
result [expr {$connection_faults == 0}] \
  "$found_cells spare cells and $found_ties tie cells: every input on its cluster's tie net, every output open, $spare_flops flops without scan and clock; $connection_faults faults"

# Cell figures with the spares apart
puts [format "Cells: %d without the spares, %d spare cells (%d used), %d tie cells of the spares (fill, tap, decap and macros not counted)" \
  $other_cells [expr {$found_cells + $used_cells}] $used_cells $found_ties]
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
