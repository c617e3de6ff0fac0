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

# Every spare cell in the layout
set found [dict create]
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

  dict set found $group $kind $detail $part
  set expected [dict get $kinds $kind cell]
  if {[$master getName] ne $expected} {
    result 0 "$name is [$master getName], not $expected"
  }
  if {[$master isSequential]} {
    incr spare_flops
    if {[$master findMTerm SI] ne "NULL" || [$master findMTerm SE] ne "NULL"} {
      result 0 "$name is a scan flop, which a chain could take"
      incr connection_faults
    }
  }

  # Inputs on the cluster's tie net of the kind's level, outputs open
  set tie_net "spare_${group}_[dict get $kinds $kind tie]"
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [plain_name $net] ne $tie_net} {
        result 0 "$name $pin is on [net_name $net], not on the tie net $tie_net"
        incr connection_faults
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        result 0 "$name $pin drives [net_name $net], which must stay open"
        incr connection_faults
      }
    }
  }
}

# Clusters
set found_cells 0
foreach cluster $clusters {
  set group [dict get $cluster group]
  set missing {}
  set count 0
  dict for {kind planned_count} [dict get $cluster counts] {
    for {set index 0} {$index < $planned_count} {incr index} {
      if {[dict exists $found $group $kind $index]} {
        incr count
      } else {
        lappend missing "${kind}_$index"
      }
    }
  }
  incr found_cells $count
  foreach level {low high} {
    if {[$block findInst "spare_${group}_tie_$level"] eq "NULL"} {
      lappend missing "tie_$level"
    }
  }
  result [expr {[llength $missing] == 0}] \
    "$group: $count spare cells in [dict get $cluster part][expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
}

# Regions: count and mix of kinds by place
set placed [dict create]
dict for {group by_kind} $found {
  dict for {kind by_index} $by_kind {
    dict for {index part} $by_index {
      dict incr placed [list $part $kind]
    }
  }
}
set parts [lsort -unique [lmap key [concat [dict keys $region_plan] [dict keys $placed]] {lindex $key 0}]]
foreach part $parts {
  set mix {}
  set total 0
  set planned_total 0
  set same 1
  foreach kind [dict keys $kinds] {
    set key [list $part $kind]
    set want [expr {[dict exists $region_plan $key] ? [dict get $region_plan $key] : 0}]
    set have [expr {[dict exists $placed $key] ? [dict get $placed $key] : 0}]
    incr total $have
    incr planned_total $want
    lappend mix [expr {$have == $want ? "$kind $have" : "$kind $have of $want"}]
    set same [expr {$same && $have == $want}]
  }
  result $same "$part: $total spare cells, planned $planned_total ([join $mix {, }])"
}

# Connections
result [expr {$connection_faults == 0}] \
  "$found_cells spare cells and $found_ties tie cells: every input on its cluster's tie net, every output open, $spare_flops flops without scan and clock; $connection_faults faults"

# Cell figures with the spares apart
puts [format "Cells: %d without the spares, %d spare cells, %d tie cells of the spares (fill, tap, decap and macros not counted)" \
  $other_cells $found_cells $found_ties]
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
