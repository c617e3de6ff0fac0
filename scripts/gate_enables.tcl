# Slack at the enable of every macro clock gate, one corner a session

set corner $::env(MSR_CORNER)
set check [dict get {ss setup ff hold} $corner]
set expected $::env(MSR_GATES)
set macro_cells {fakeram7_256x32 fakeregfile_64x64}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Design
foreach lib $::env(MSR_LIBS) {
  read_liberty $lib
}
if {![file readable $::env(MSR_DB)] || [catch {read_db $::env(MSR_DB)}]} {
  fail "cannot read $::env(MSR_DB)"
}
if {![file readable $::env(MSR_SPEF)]} {
  fail "cannot read $::env(MSR_SPEF)"
}

# Wires before the constraints, and again after them, as sign-off reads them
read_spef $::env(MSR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MSR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MSR_SPEF)
set period [format %.0f [get_property [get_clocks clk] period]]

# Macro clock pins
set macros [get_cells -quiet -hierarchical -filter "ref_name == [join $macro_cells { || ref_name == }]"]
set clock_pins {}
foreach macro $macros {
  foreach lib_pin [get_lib_pins [get_property $macro ref_name]/*] {
    if {[get_property $lib_pin is_clock] && [get_property $lib_pin direction] eq "input"} {
      lappend clock_pins [get_pins [get_full_name $macro]/[get_full_name $lib_pin]]
    }
  }
}
puts "gate_enables: $check at $corner, clk $period ps, [llength $macros] macros, [llength $clock_pins] macro clock pins"

# Gate of each clock pin
# The walk goes back from the pin through buffers and inverters to the first clock gate. Any
# other driver, or none, leaves the pin without a gate.
set gates [dict create]
set failures {}
foreach pin $clock_pins {
  set net [get_nets -quiet -of_objects $pin]
  set gate ""
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} break
    if {[get_property $lib_cell is_clock_gate]} {
      set gate [get_full_name $cell]
      break
    }
    if {!([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} break
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  if {$gate eq ""} {
    lappend failures "no clock gate drives [get_full_name $pin]"
  } else {
    dict lappend gates $gate [get_full_name $pin]
  }
}
if {![dict size $gates]} {
  lappend failures "no macro clock gate found"
} elseif {[dict size $gates] != $expected} {
  lappend failures "found [dict size $gates] macro clock gates, expected $expected"
}

# Worst path into each enable pin
set slacks [dict create]
set worst {}
foreach gate [dict keys $gates] {
  dict set slacks $gate missing
  set enable [get_pins -quiet $gate/ENA]
  if {$enable eq ""} {
    lappend failures "$gate has no ENA pin"
    continue
  }
  set path [lindex [find_timing_paths -to $enable -path_delay [dict get {setup max hold min} $check]] 0]
  if {$path eq ""} {
    lappend failures "$gate/ENA has no constrained $check path"
    continue
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend failures "$gate/ENA $check slack cannot be read ($slack)"
    continue
  }
  dict set slacks $gate [format %+.1f $slack]
  if {$slack < 0} {
    lappend failures "$gate/ENA $check slack [format %+.1f $slack] ps is negative"
  }
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $gate [format %+.1f $slack] [get_full_name [get_property $path startpoint]]]
  }
}

# Setup figures of the slow session
# Each corner is timed in a session of its own, as sign-off does, so the fast session joins the
# slow session's table to its own.
set columns [list ${check}_$corner]
set setup [dict create]
if {[info exists ::env(MSR_SETUP_TABLE)]} {
  set columns [list setup_ss hold_ff]
  if {[catch {open $::env(MSR_SETUP_TABLE)} file]} {
    fail "cannot read $::env(MSR_SETUP_TABLE)"
  }
  foreach line [lrange [split [read $file] \n] 2 end] {
    if {[llength $line] == 3} {
      dict set setup [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $file
  foreach gate [dict keys $gates] {
    set clocked [join [lsort -dictionary [dict get $gates $gate]] ,]
    if {![dict exists $setup $gate] || [lindex [dict get $setup $gate] 0] ne $clocked} {
      lappend failures "$gate is not in $::env(MSR_SETUP_TABLE) with the same macro clock pins"
      dict set setup $gate [list $clocked missing]
    } elseif {![string is double -strict [lindex [dict get $setup $gate] 1]]} {
      lappend failures "$gate has no setup slack in $::env(MSR_SETUP_TABLE)"
    }
  }
  foreach gate [dict keys $setup] {
    if {![dict exists $gates $gate]} {
      lappend failures "$gate of $::env(MSR_SETUP_TABLE) is not found here"
    }
  }
}

# Table
set table [open $::env(MSR_TABLE) w]
puts $table "# clk $period ps, slack in ps at the ENA pin, $::env(MSR_DB), $::env(MSR_SPEF)"
puts $table [format "%-42s %-34s %s" gate clocks [join [lmap column $columns {format %9s $column}]]]
foreach gate [lsort -dictionary [dict keys $gates]] {
  set clocked [join [lsort -dictionary [dict get $gates $gate]] ,]
  set figures [dict get $slacks $gate]
  if {[dict exists $setup $gate]} {
    set figures [list [lindex [dict get $setup $gate] 1] $figures]
  }
  puts $table [format "%-42s %-34s %s" $gate $clocked [join [lmap figure $figures {format %9s $figure}]]]
}
close $table
puts "table: $::env(MSR_TABLE)"

# Verdict
if {$worst ne ""} {
  puts "worst $check at $corner: [lindex $worst 0] [lindex $worst 1] ps from [lindex $worst 2]"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS [dict size $gates] gates, $check slack at $corner not negative"
