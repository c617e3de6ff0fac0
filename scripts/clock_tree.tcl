# Insertion delay and skew of the main clock at the slow, typical and fast corners

set clock_name [expr {[info exists ::env(MSR_CLOCK)] ? $::env(MSR_CLOCK) : "clk"}]
set max_insertion [expr {[info exists ::env(MSR_MAX_INSERTION_PS)] ? $::env(MSR_MAX_INSERTION_PS) : 350}]
set max_skew [expr {[info exists ::env(MSR_MAX_SKEW_PS)] ? $::env(MSR_MAX_SKEW_PS) : 80}]
set corners {slow typical fast}

# Design
foreach lef $::env(MSR_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners variable {MSR_SLOW_LIBS MSR_TYPICAL_LIBS MSR_FAST_LIBS} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(MSR_DEF)

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(MSR_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The routed layout's SPEF where there is one, else the platform's wire estimate from placement.
if {[info exists ::env(MSR_SPEF)] && $::env(MSR_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(MSR_SPEF)
  }
  puts "parasitics: $::env(MSR_SPEF)"
} else {
  source $::env(MSR_RC)
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# Clock pins of the registers and macros
set clock [get_clocks $clock_name]
set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
set macro_pins {}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macros {}
foreach master [lsort -unique $macro_masters] {
  lappend macros {*}[get_cells -hierarchical -filter "ref_name == $master"]
}
foreach inst $macros {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend macro_pins [get_full_name $pin]
      lappend pins $pin
    }
  }
}
set pins [lsort -unique $pins]
if {![llength $pins] || ![llength $macro_pins]} {
  puts "FAIL no register or SRAM clock pin on $clock_name"
  exit 1
}

# Latency of the rising edge at each pin, midway between early and late
proc pin_latency {pin corner clock_name} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

set failed 0
puts [format "%-8s %6s %10s %10s %10s %10s %8s" corner pins mean_ps max_ps min_ps skew_ps result]
foreach corner $corners {
  set latencies {}
  set macro_latencies {}
  set latest ""
  set earliest ""
  foreach pin $pins {
    set latency [pin_latency $pin $corner $clock_name]
    if {$latency eq ""} {
      puts "FAIL no arrival of $clock_name at [get_full_name $pin], $corner corner"
      set failed 1
      continue
    }
    lappend latencies $latency
    if {[get_full_name $pin] in $macro_pins} {
      lappend macro_latencies $latency
    }
    if {$latest eq "" || $latency > [lindex $latest 0]} { set latest [list $latency [get_full_name $pin]] }
    if {$earliest eq "" || $latency < [lindex $earliest 0]} { set earliest [list $latency [get_full_name $pin]] }
  }
  if {![llength $latencies]} continue
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set result pass
  if {[lindex $latest 0] > $max_insertion || $skew > $max_skew} {
    set result FAIL
    set failed 1
  }
  puts [format "%-8s %6d %10.1f %10.1f %10.1f %10.1f %8s" $corner [llength $latencies] $mean \
    [lindex $latest 0] [lindex $earliest 0] $skew $result]
  puts "         latest [lindex $latest 1], earliest [lindex $earliest 1]"
  if {[llength $macro_latencies]} {
    puts [format "         %d SRAM clock pins from %.1f to %.1f ps" [llength $macro_latencies] \
      [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
  }
}
puts "limits: insertion $max_insertion ps, skew $max_skew ps"
exit $failed
