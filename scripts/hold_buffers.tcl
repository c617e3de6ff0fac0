# Hold buffers of one database by the endpoints that they serve

set clock_ports [expr {[info exists ::env(MSR_CLOCK_PORTS)] ? $::env(MSR_CLOCK_PORTS) : "clk hclk"}]
# The repair's hold buffers, and those that the hold ECO pads in front of single pins
set hold_pattern {^(eco_)?hold[0-9]+$}
set clock_pin_pattern {^(CLK|clk|rclk|wclk)$}
set reset_pin_pattern {^(RESETN|SETN)$}

# Design
foreach lib $::env(MSR_LIBS) {
  read_liberty $lib
}
if {![file readable $::env(MSR_DB)] || [catch {read_db $::env(MSR_DB)} message]} {
  puts "FAIL cannot read $::env(MSR_DB)"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL $::env(MSR_DB) holds no block"
  exit 1
}

# Kind of each master
# Latches are told from flops by name, since the Liberty properties do not separate them.
set cell_kinds [dict create]
proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {![dict exists $cell_kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$cell eq ""} {
      set kind none
    } elseif {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $cell is_sequential]} {
      set kind [expr {[regexp {^(DLL|DHL)} $name] ? "latch" : "register"}]
    } elseif {[get_property $cell is_buffer]} {
      set kind buffer
    } else {
      set kind logic
    }
    dict set cell_kinds $name $kind
  }
  dict get $cell_kinds $name
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Clock domain of every register, latch, clock gate and SRAM
# Each clock port is followed through buffers, inverters and clock gates to the clock pins.
set domains [dict create]
foreach clock $clock_ports {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL no clock port $clock"
    exit 1
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [cell_kind [$inst getMaster]]
      if {$kind in {buffer logic}} {
        lappend queue {*}[output_nets $inst]
      } elseif {$kind eq "gate" && [regexp $clock_pin_pattern $pin]} {
        lappend queue {*}[output_nets $inst]
        dict set domains [$inst getName] $clock
      } elseif {$kind in {register latch macro} && [regexp $clock_pin_pattern $pin]} {
        dict set domains [$inst getName] $clock
      }
    }
  }
}

# Endpoints in the fan-out of a net
# Each is a list of kind, instance and pin. Logic is crossed, sequential cells and ports end it.
set fanout [dict create]
proc endpoints {net} {
  global fanout clock_pin_pattern reset_pin_pattern
  set key [$net getName]
  if {[dict exists $fanout $key]} {
    return [dict get $fanout $key]
  }
  dict set fanout $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list output [$bterm getName] {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    set kind [cell_kind [$inst getMaster]]
    if {$kind in {buffer logic}} {
      foreach next [output_nets $inst] {
        lappend found {*}[endpoints $next]
      }
    } elseif {[regexp $clock_pin_pattern $pin]} {
      lappend found [list clock $name $pin]
    } elseif {$kind eq "macro"} {
      lappend found [list sram $name $pin]
    } elseif {$kind eq "gate"} {
      lappend found [list enable $name $pin]
    } elseif {$kind eq "latch" && $pin eq "D"} {
      lappend found [list lockup $name $pin]
    } elseif {$kind eq "register" && [regexp $reset_pin_pattern $pin]} {
      lappend found [list reset $name $pin]
    } elseif {$kind eq "register" && $pin in {D SI SE}} {
      lappend found [list [string tolower $pin] $name $pin]
    } else {
      lappend found [list other $name $pin]
    }
  }
  set found [lsort -unique $found]
  dict set fanout $key $found
  return $found
}

# Startpoints in the fan-in of a net: input ports and sequential instances
set fanin [dict create]
proc startpoints {net} {
  global fanin
  set key [$net getName]
  if {[dict exists $fanin $key]} {
    return [dict get $fanin $key]
  }
  dict set fanin $key {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[cell_kind [$inst getMaster]] in {buffer logic}} {
      foreach previous [input_nets $inst] {
        lappend found {*}[startpoints $previous]
      }
    } else {
      lappend found [list register [$inst getName]]
    }
  }
  set found [lsort -unique $found]
  dict set fanin $key $found
  return $found
}

# Hold buffers
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
set failures {}
foreach inst $hold_buffers {
  if {[cell_kind [$inst getMaster]] ne "buffer"} {
    lappend failures "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
}
puts "database: $::env(MSR_DB)"
puts "hold buffers: [llength $hold_buffers]"

# Count against the repair's own
# Later repair may take out a few hold buffers, so up to 1% fewer than the logs count is
# accepted, and never more.
if {[info exists ::env(MSR_HOLD_EXPECTED)] && $::env(MSR_HOLD_EXPECTED) ne ""} {
  set expected $::env(MSR_HOLD_EXPECTED)
  puts "hold buffers by the logs: $expected"
  if {[llength $hold_buffers] > $expected || [llength $hold_buffers] < 0.99 * $expected} {
    lappend failures "the database holds [llength $hold_buffers] hold buffers and the logs count $expected"
  }
} elseif {![llength $hold_buffers]} {
  lappend failures "no instance matches $hold_pattern"
}

# Class of each buffer
# The first rule that fits decides: an SRAM input anywhere in the fan-out, then an output
# port, then an asynchronous reset pin, then startpoints that are all input ports, then launch
# and capture clocks that have none in common, then a scan input or lockup latch, and register
# to register for the rest.
set classes {sram output reset port crossing scan register}
array set class_title {
  sram     "SRAM input"
  output   "output port"
  reset    "reset removal"
  port     "input port"
  crossing "clock-domain crossing"
  scan     "scan hop"
  register "register to register"
}
set counts [dict create]
foreach class $classes {
  dict set counts $class 0
}
set macro_counts [dict create]
set port_counts [dict create]
set class_endpoints [dict create]
foreach inst $hold_buffers {
  set name [$inst getName]
  set nets [output_nets $inst]
  set inputs [input_nets $inst]
  if {[llength $nets] != 1 || [llength $inputs] != 1} {
    lappend failures "$name is not connected on both sides"
    continue
  }
  set ends [endpoints [lindex $nets 0]]
  set starts [startpoints [lindex $inputs 0]]

  set end_kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
  set unknown [lsearch -all -inline -not -regexp $end_kinds {^(sram|output|reset|si|lockup|d|se|enable)$}]
  if {![llength $ends]} {
    lappend failures "$name reaches no endpoint"
    continue
  }
  if {[llength $unknown]} {
    set example [lsearch -inline -regexp $ends "^([join $unknown |]) "]
    lappend failures "$name reaches an endpoint of unknown kind: [lindex $example 1] [lindex $example 2] ([lindex $example 0])"
    continue
  }
  if {![llength $starts]} {
    lappend failures "$name has no startpoint"
    continue
  }

  set capture {}
  foreach end $ends {
    if {[lindex $end 0] eq "output"} {
      lappend capture output
      continue
    }
    if {![dict exists $domains [lindex $end 1]]} {
      lappend failures "$name reaches [lindex $end 1], which no clock reaches"
      break
    }
    lappend capture [dict get $domains [lindex $end 1]]
  }
  set launch {}
  set registers 0
  foreach start $starts {
    if {[lindex $start 0] ne "register"} continue
    incr registers
    if {![dict exists $domains [lindex $start 1]]} {
      lappend failures "$name starts at [lindex $start 1], which no clock reaches"
      break
    }
    lappend launch [dict get $domains [lindex $start 1]]
  }
  if {[llength $capture] != [llength $ends] || [llength $launch] != $registers} continue
  set capture [lsort -unique $capture]
  set launch [lsort -unique $launch]
  set shared {}
  foreach clock $launch {
    if {$clock in $capture} {
      lappend shared $clock
    }
  }

  if {"sram" in $end_kinds} {
    set class sram
    set macros {}
    foreach end $ends {
      if {[lindex $end 0] eq "sram"} {
        lappend macros [lindex $end 1]
      }
    }
    dict incr macro_counts [lindex [lsort -unique $macros] 0]
  } elseif {"output" in $end_kinds} {
    set class output
  } elseif {"reset" in $end_kinds} {
    set class reset
  } elseif {!$registers} {
    set class port
    foreach start $starts {
      dict incr port_counts [regsub {\[[0-9]+\]$} [lindex $start 1] {}]
    }
  } elseif {![llength $shared]} {
    set class crossing
  } elseif {"si" in $end_kinds || "lockup" in $end_kinds} {
    set class scan
  } else {
    set class register
  }
  dict incr counts $class
  foreach end $ends {
    set kind [lindex $end 0]
    if {($class eq "sram" && $kind ne "sram") || ($class eq "scan" && $kind ni {si lockup})} continue
    dict set class_endpoints $class [string trimright "[lindex $end 1]/[lindex $end 2]" /] 1
  }
}

# Table
set total [llength $hold_buffers]
puts [format "%-24s %8s %8s %10s" class buffers share endpoints]
foreach class $classes {
  set count [dict get $counts $class]
  set endpoint_count [expr {[dict exists $class_endpoints $class] ? [dict size [dict get $class_endpoints $class]] : 0}]
  puts [format "%-24s %8d %7.1f%% %10d" $class_title($class) $count \
    [expr {$total ? 100.0 * $count / $total : 0}] $endpoint_count]
}
puts [format "%-24s %8d" total [tcl::mathop::+ {*}[dict values $counts]]]
puts ""
puts [format "%-40s %8s" "SRAM" buffers]
foreach macro [lsort -dictionary [dict keys $macro_counts]] {
  puts [format "%-40s %8d" $macro [dict get $macro_counts $macro]]
}
puts ""
puts [format "%-40s %8s" "input port" buffers]
foreach port [lsort [dict keys $port_counts]] {
  puts [format "%-40s %8d" $port [dict get $port_counts $port]]
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "unclassified: $failure"
  }
  puts "FAIL [llength $failures] hold buffers or counts not classified"
  exit 1
}

# Clock arrivals on the buffered paths
# With constraints given, the worst hold path into each endpoint is read at the corner of the
# Liberty files loaded. The skew is the capture clock's late arrival, less the reconvergence
# credit, over the launch clock's early arrival at its register.
if {![info exists ::env(MSR_SDC)] || $::env(MSR_SDC) eq ""} {
  puts "PASS"
  exit 0
}
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::env(MSR_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(MSR_SPEF)] && $::env(MSR_SPEF) ne ""} {
  read_spef $::env(MSR_SPEF)
  set parasitics $::env(MSR_SPEF)
} else {
  source $::env(MSR_RC)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc clock_arrival {pin early_or_late} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {$early_or_late eq "early" ? $early : $late}
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

set launch_cache [dict create]
puts ""
puts "timing: $::env(MSR_SDC), $parasitics"
puts [format "%-24s %6s %8s %9s %9s %9s %9s %9s %9s" class timed untimed launch_ps capture_ps skew_ps hold_ps buffer_ps clock_share]
set macro_rows [dict create]
foreach class $classes {
  if {![dict exists $class_endpoints $class]} continue
  set timed 0
  set untimed 0
  set sums [dict create launch 0 capture 0 skew 0 hold 0 buffer 0 explained 0]
  set worst {}
  foreach endpoint [dict keys [dict get $class_endpoints $class]] {
    set target [expr {[string first / $endpoint] < 0 ? [get_ports -quiet $endpoint] : [get_pins -quiet $endpoint]}]
    if {$target eq ""} {
      incr untimed
      continue
    }
    set path_end [lindex [find_timing_paths -path_delay min -to $target] 0]
    if {$path_end eq ""} {
      incr untimed
      continue
    }
    set points [$path_end points]
    set start_pin [[lindex $points 0] pin]
    if {[get_property $start_pin is_port]} {
      set launch [expr {[[lindex $points 0] arrival] * 1e12}]
    } else {
      set start_inst [get_cells -of_objects $start_pin]
      set start_name [get_full_name $start_inst]
      if {![dict exists $launch_cache $start_name]} {
        set clock_pin [clock_pin_of $start_inst]
        dict set launch_cache $start_name [expr {$clock_pin eq "" ? "" : [clock_arrival $clock_pin early]}]
      }
      set launch [dict get $launch_cache $start_name]
      if {$launch eq ""} {
        incr untimed
        continue
      }
    }
    set capture [expr {[$path_end target_clk_arrival] * 1e12}]
    set skew [expr {$capture + [$path_end crpr] * 1e12 - $launch}]
    set buffer 0.0
    set previous ""
    foreach point $points {
      set pin [$point pin]
      if {$previous ne "" && [regexp $hold_pattern [get_full_name [get_cells -quiet -of_objects $pin]]] &&
          [get_property $pin direction] eq "output"} {
        set buffer [expr {$buffer + ([$point arrival] - [$previous arrival]) * 1e12}]
      }
      set previous $point
    }
    incr timed
    dict set sums launch [expr {[dict get $sums launch] + $launch}]
    dict set sums capture [expr {[dict get $sums capture] + $capture}]
    dict set sums skew [expr {[dict get $sums skew] + $skew}]
    dict set sums hold [expr {[dict get $sums hold] + [$path_end margin] * 1e12}]
    dict set sums buffer [expr {[dict get $sums buffer] + $buffer}]
    dict set sums explained [expr {[dict get $sums explained] + min($buffer, max($skew, 0.0))}]
    if {$worst eq "" || $skew > [lindex $worst 0]} {
      set worst [list $skew $endpoint [get_full_name $start_pin]]
    }
    if {$class eq "sram"} {
      set macro [lindex [split $endpoint /] 0]
      dict lappend macro_rows $macro [list $launch $skew $buffer]
    }
  }
  if {!$timed} {
    puts [format "%-24s %6d %8d" $class_title($class) 0 $untimed]
    continue
  }
  set buffer_sum [dict get $sums buffer]
  puts [format "%-24s %6d %8d %9.1f %9.1f %9.1f %9.1f %9.1f %8.0f%%" $class_title($class) $timed $untimed \
    [expr {[dict get $sums launch] / $timed}] [expr {[dict get $sums capture] / $timed}] \
    [expr {[dict get $sums skew] / $timed}] [expr {[dict get $sums hold] / $timed}] \
    [expr {$buffer_sum / $timed}] [expr {$buffer_sum > 0 ? 100.0 * [dict get $sums explained] / $buffer_sum : 0}]]
  puts [format "%-24s largest skew %.1f ps, %s from %s" "" {*}$worst]
}

# SRAM clock pins against their launch registers
if {[dict size $macro_rows]} {
  puts ""
  puts [format "%-40s %9s %9s %9s %9s %9s %9s" SRAM clock_ps launch_ps earliest latest skew_ps buffer_ps]
  foreach macro [lsort -dictionary [dict keys $macro_rows]] {
    set clocks {}
    foreach pin [get_pins -of_objects [get_cells $macro]] {
      if {[get_property $pin is_clock]} {
        lappend clocks [clock_arrival $pin late]
      }
    }
    set rows [dict get $macro_rows $macro]
    set launches [lmap row $rows {lindex $row 0}]
    set count [llength $rows]
    puts [format "%-40s %9s %9.1f %9.1f %9.1f %9.1f %9.1f" $macro [join [lmap clock $clocks {format %.1f $clock}] /] \
      [expr {[tcl::mathop::+ {*}$launches] / $count}] [tcl::mathfunc::min {*}$launches] [tcl::mathfunc::max {*}$launches] \
      [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]] / $count}]]
  }
}
puts "PASS"
exit 0
