# Nets of each planned bus, from the bus plan

set ::bus_plan_file [file join [file dirname [file normalize [info script]]] bus_plan.csv]

# A bus is named by the registers that launch it (a regular expression on their names) or by
# its ports (port:expression). Its nets run from there through buffers and inverters to the
# first logic. The scan flops drive QN, so most buses begin with an inverter.
proc bus_plan {} {
  set channel [open $::bus_plan_file]
  gets $channel header
  set buses {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name pattern width stations layers
    lappend buses [list $name $pattern [split $layers /]]
  }
  close $channel
  return $buses
}

proc bus_start_nets {pattern} {
  set block [ord::get_db_block]
  set nets {}
  if {[regexp {^port:(.*)$} $pattern -> port_pattern]} {
    foreach bterm [$block getBTerms] {
      if {[regexp "^($port_pattern)" [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
    return $nets
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Follows each net through buffers and inverters, which also takes an output port's net back to
# its driver
proc bus_nets {pattern} {
  set pending [bus_start_nets $pattern]
  set found [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$buffer getMaster] getName]]} {
        continue
      }
      foreach other [$buffer getITerms] {
        set other_net [$other getNet]
        if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && $other_net ne "NULL"} {
          lappend pending $other_net
        }
      }
    }
  }
  return [dict values $found]
}
