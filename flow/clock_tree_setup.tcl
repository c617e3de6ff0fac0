# Before the clock tree: clock wire estimate, SRAM clock pins and the structure of clk

# The platform prices clock wire at 51 ohm/um, while the tree is routed on M5 and above (19 ohm/um on M5).
set_wire_rc -clock -layer $::env(MSR_CLOCK_LAYER)

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks them well ahead of their
# registers. We take the pins off their nets here and hang them on the register tree after it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
if {![llength $::sram_clock_pins]} {
  error "no SRAM clock pin found"
}

# Clock structure
if {$::env(MSR_CLOCK_STRUCTURE) eq "trunk"} {
  source $::env(MSR_ROOT)/flow/clock_trunk.tcl
}
