# Before the clock tree: clock wire estimate, SRAM clock pins and the structure of clk

# The platform prices clock wire at 51 ohm/um, while the tree is routed on M5 and above (19 ohm/um on M5).
set_wire_rc -clock -layer $::env(MSR_CLOCK_LAYER)

# SRAM clock gates
# Each SRAM clock pin is driven by a clock gate of its own, which the tree builder would put on
# a macro tree that clocks them well ahead of their registers. We take each gate's clock pin off
# its net here, with the SRAM pin left on the gate, and hang the gate on the register tree after.
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} continue
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
      error "the clock gate of [$inst getName]/[[$iterm getMTerm] getName] drives other pins too"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend ::sram_clock_gates [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName] [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  }
}
puts "SRAM clock gates taken off the tree: [llength $::sram_clock_gates]"
if {![llength $::sram_clock_gates]} {
  error "no SRAM clock pin found"
}

# Clock structure
if {$::env(MSR_CLOCK_STRUCTURE) eq "trunk"} {
  source $::env(MSR_ROOT)/flow/clock_trunk.tcl
}
