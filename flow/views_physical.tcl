# Abstract and netlists of the routed block

read_db $::env(MSR_ODB)

# Abstract
# Every layer that the block uses is blocked over the whole die, up to M9 with the supply
# straps, so the top reaches the block only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(MSR_LEF)

# Netlists
# Cells without signal pins (taps, fillers, decaps) are left out of the logical netlist.
set physical_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    lappend physical_masters [$master getName]
  }
}
set physical_masters [lsort -unique $physical_masters]
puts "left out of the logical netlist: $physical_masters"
write_verilog -remove_cells $physical_masters $::env(MSR_NETLIST)
write_verilog -include_pwr_gnd $::env(MSR_PHYSICAL_NETLIST)
