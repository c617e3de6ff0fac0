# Port timing of the block's Liberty view against the routed database at one corner

set side $::env(MSR_SIDE)
set ports $::env(MSR_PORTS)
set table $::env(MSR_TABLE)
if {![llength $ports]} {
  error "no ports to compare"
}
set reset_paths $::env(MSR_RESET_PATHS)
if {![llength $reset_paths] || [llength $reset_paths] % 2} {
  error "MSR_RESET_PATHS must hold pairs of a reset port and an output"
}
set tolerance [expr {[info exists ::env(MSR_TOLERANCE_PS)] ? $::env(MSR_TOLERANCE_PS) : 2.0}]

# Design
# The database side times the flat routed layout with its SPEF. The model side times the
# Liberty cell alone, instantiated once in a top whose ports carry the block's names.
if {$side eq "database"} {
  foreach lib $::env(MSR_LIBS) {
    read_liberty $lib
  }
  read_db $::env(MSR_ODB)
  read_spef $::env(MSR_SPEF)
} elseif {$side eq "model"} {
  read_liberty $::env(MSR_LIBERTY)
  set source [open $::env(MSR_NETLIST)]
  set declarations {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    } elseif {[llength $declarations] && [regexp {^\s*[A-Za-z_]} $line]} {
      break
    }
  }
  close $source
  if {![llength $declarations]} {
    error "no port declarations in $::env(MSR_NETLIST)"
  }
  set top [file join [file dirname $table] model_top.v]
  set out [open $top w]
  puts $out "module msr_model_top ([join [lmap port $declarations {lindex $port 2}] {, }]);"
  foreach port $declarations {
    lassign $port direction range name
    puts $out "  $direction $range$name;"
  }
  puts $out "  msr u_block ([join [lmap port $declarations {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $top
  link_design msr_model_top
} else {
  error "MSR_SIDE must be database or model, not '$side'"
}

# Constraints
# The database side reads the same SDC as the view was written from, derates included. The
# model side takes only its clocks and loads: the view carries the derates in its delay arcs
# and checks, and a top sets no derate of its own on the block. Neither side keeps uncertainty,
# which the view leaves to the top. The reset paths to the ports are bounded on the model side
# by the bounds that go with the view, as a top would read them.
if {$side eq "database"} {
  read_sdc $::env(MSR_SDC)
} else {
  # The main clock's period is the SDC's default or the value that MSR_CLK_PERIOD gives it.
  set source [open $::env(MSR_SDC)]
  set text [read $source]
  close $source
  if {[info exists ::env(MSR_CLK_PERIOD)]} {
    set clk_period $::env(MSR_CLK_PERIOD)
  } elseif {![regexp {\}\s*else\s*\{\s*set\s+clk_period\s+([0-9.]+)\s*\}} $text -> clk_period]} {
    error "default clk_period not read from $::env(MSR_SDC)"
  }
  # So is the fabric clock's, with MSR_HCLK_PERIOD.
  if {[info exists ::env(MSR_HCLK_PERIOD)]} {
    set hclk_period $::env(MSR_HCLK_PERIOD)
  } elseif {![regexp {\}\s*else\s*\{\s*set\s+hclk_period\s+([0-9.]+)\s*\}} $text -> hclk_period]} {
    error "default hclk_period not read from $::env(MSR_SDC)"
  }
  set source [open $::env(MSR_SDC)]
  while {[gets $source line] >= 0} {
    if {[regexp {^(create_clock|set_load) } $line]} {
      eval $line
    }
  }
  close $source
  set msr_instance u_block
  source $::env(MSR_BOUNDS)
}
if {![llength [all_clocks]]} {
  error "no clock in $::env(MSR_SDC)"
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}

proc port_clock {port} {
  if {[string match ahb_* $port]} {
    return hclk
  }
  return clk
}

foreach port $ports {
  set object [get_ports $port]
  if {[llength $object] != 1} {
    error "port $port not found"
  }
  set clock [get_clocks [port_clock $port]]
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
  } else {
    set_output_delay 0 -clock $clock $object
  }
}

# Worst path of one port
# An output's paths count only from registers. A reset port can reach an output through a
# clear arc, and the view gives that path as an arc of its own.
proc worst {port delay} {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set paths [find_timing_paths -from $object -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $object -path_delay $delay -group_path_count 1000 -endpoint_path_count 100 \
      -unique_paths_to_endpoint]
  }
  set found {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {[get_property $object direction] eq "input"} {
      set register [get_full_name [get_property $path endpoint]]
    } else {
      set register [get_full_name [get_property $path startpoint]]
      if {[llength [get_ports -quiet $register]]} {
        continue
      }
    }
    if {$found eq {} || $slack < [lindex $found 0]} {
      set found [list $slack $register]
    }
  }
  if {$found eq {}} {
    error "no $delay path at port $port"
  }
  return $found
}

# Setup and hold at each input, clock to output at each output
# Setup is the period less the late slack, and hold the early slack negated. An output's
# latest and earliest clock to output are its late arrival and its early slack.
set figures {}
foreach port $ports {
  set period [get_property [get_clocks [port_clock $port]] period]
  lassign [worst $port max] late_slack late_end
  lassign [worst $port min] early_slack early_end
  if {[get_property [get_ports $port] direction] eq "input"} {
    lappend figures [list $port setup [expr {$period - $late_slack}] $late_end]
    lappend figures [list $port hold [expr {-$early_slack}] $early_end]
  } else {
    lappend figures [list $port clock_to_output_late [expr {$period - $late_slack}] $late_end]
    lappend figures [list $port clock_to_output_early $early_slack $early_end]
  }
}

# Reset paths to the ports
# The reset clears a flop of its synchronizer, whose output gates the port at once. The figure
# is the latest arrival at the output after the reset port, under the reset path's bound.
set clear_pins {}
foreach pin [all_registers -async_pins] {
  dict set clear_pins [get_full_name $pin] 1
}
foreach {reset port} $reset_paths {
  set paths [find_timing_paths -from [get_ports $reset] -to [get_ports $port] -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]
  set path [lindex $paths 0]
  if {![llength $paths] || ![string is double -strict [get_property $path slack]]} {
    error "no bounded path from $reset to $port"
  }
  set points [get_property $path points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set through [get_full_name [get_property [lindex $points end] pin]]
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    if {[dict exists $clear_pins $pin]} {
      set through $pin
      break
    }
  }
  lappend figures [list $port "reset_from_$reset" $delay $through]
}

if {$side eq "database"} {
  set out [open $table w]
  foreach figure $figures {
    puts $out [join [lreplace $figure 2 2 [format %.2f [lindex $figure 2]]] \t]
  }
  close $out
  puts "wrote [llength $figures] figures to $table"
  exit 0
}

# Comparison with the database's figures
set source [open $table]
set expected {}
while {[gets $source line] >= 0} {
  if {[llength [split $line \t]] != 4 || ![string is double -strict [lindex [split $line \t] 2]]} {
    error "unreadable line in $table: $line"
  }
  lassign [split $line \t] port quantity value endpoint
  dict set expected "$port $quantity" [list $value $endpoint]
}
close $source

set failed 0
puts [format "%-4s  %-24s %-22s %9s %9s %7s  %s" "" port figure view layout diff "register in the layout"]
foreach figure $figures {
  lassign $figure port quantity value
  if {![dict exists $expected "$port $quantity"]} {
    puts [format "FAIL  %s %s: no figure from the layout" $port $quantity]
    incr failed
    continue
  }
  lassign [dict get $expected "$port $quantity"] layout endpoint
  set difference [expr {$value - $layout}]
  set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%-4s  %-24s %-22s %9.2f %9.2f %7.2f  %s" $verdict $port $quantity $value $layout $difference $endpoint]
}
if {[llength $figures] != [dict size $expected]} {
  puts "FAIL  the layout has [dict size $expected] figures and the view [llength $figures]"
  incr failed
}
if {$failed} {
  puts "timing model: $failed of [llength $figures] figures differ by more than $tolerance ps"
  exit 1
}
puts "timing model: all [llength $figures] figures within $tolerance ps of the layout"
