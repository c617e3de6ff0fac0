# Releases 1.5 and 1.6 on the routed layout of 1.4, as metal-only changes on spare cells of the
# AHB-Lite slave and of the parent receiver beside it. In 1.5 word reads of the table and of
# counter words 56 to 63 end at once with OKAY and zero data. In 1.6 a table write or counter
# read raises its request two hclk edges after the held data are loaded
# (flow/eco_reset_launch.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc

set block [ord::get_db_block]

# Queries
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$name is not connected"
  }
  return $net
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives nothing"
}

# The output of the input buffer behind a port, where the slave's decode taps it
proc port_buffered {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  foreach iterm [signal_loads [$bterm getNet]] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [output_net [$iterm getInst]]
    }
  }
  error "input port $name has no buffer"
}

# The one gate of the slave of a given kind whose inputs include all the given nets
proc decode_gate {master nets} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match "u_ahb_slave.*" [$inst getName]] || ![string match $master [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    set all 1
    foreach net $nets {
      if {[lsearch -exact $inputs $net] < 0} {
        set all 0
      }
    }
    if {$all} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] gates $master of u_ahb_slave take [lmap net $nets {$net getName}]"
  }
  return [lindex $found 0]
}

# Spares
# Each spare that the changes take is listed with its reason in flow/spares_used.csv. It must
# still be unused: every input on its cluster's TIELO and its output open.
set used_file [file join $::env(MSR_ROOT) flow spares_used.csv]
set listed {}
set stream [open $used_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line] || [string match instance,* $line]} {
    continue
  }
  lappend listed [lindex [split $line ,] 0]
}
close $stream
if {![llength $listed]} {
  error "$used_file lists no spare"
}

set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc tie_low_of {name} {
  if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} $name -> group]} {
    error "$name is not a spare"
  }
  return "spare_${group}_low"
}

proc take_spare {name} {
  if {[lsearch -exact $::listed $name] < 0} {
    error "$name is not listed in flow/spares_used.csv"
  }
  set inst [instance $name]
  lappend ::taken $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "$name already drives [[$iterm getNet] getName]"
    }
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne [tie_low_of $name]} {
      error "$name/[[$iterm getMTerm] getName] is on [[$iterm getNet] getName], not the cluster's TIELO"
    }
  }
  return $inst
}

proc connect {inst pin_name net} {
  set iterm [pin $inst $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "could not make net $name"
  }
  return $net
}

# One gate: spare, output net, then input pins and nets
proc gate {name output args} {
  set inst [take_spare $name]
  set net [new_net $output]
  foreach {pin_name input} $args {
    connect $inst $pin_name $input
  }
  connect $inst Y $net
  puts "ECO: $name drives $output"
  return $net
}

# Spares and their tie net are dont_touch, so that repair leaves them alone. They are released
# for the edits and marked again after them.
set taken {}
set tie_nets {}
foreach name $listed {
  [instance $name] setDoNotTouch 0
  set tie [$block findNet [tie_low_of $name]]
  if {$tie eq "NULL"} {
    error "no net [tie_low_of $name]"
  }
  if {[lsearch -exact $tie_nets $tie] < 0} {
    lappend tie_nets $tie
    $tie setDoNotTouch 0
  }
}

# Nets of the base decode
# In the base decode not_word is low for a word access with haddr[1:0] and haddr[13] zero, and
# not_counter_read for a read with haddr[12] one and haddr[15:14] and haddr[11:8] zero. The
# access strobe is hsel, htrans[1] and hready, and the second flop of the main reset
# synchronizer gives the slave's view of the main reset, inverted on QN.
set hsize0 [port_buffered {ahb_hsize[0]}]
set hsize2 [port_buffered {ahb_hsize[2]}]
set hwrite [port_buffered ahb_hwrite]
set hsel [port_buffered ahb_hsel]
set htrans1 [port_buffered {ahb_htrans[1]}]
foreach bit {5 6 7 10 11 12 14 15} {
  set haddr($bit) [port_buffered "ahb_haddr\[$bit\]"]
}
set not_word [output_net [decode_gate OR4* [list $hsize0 $hsize2]]]
set not_counter_read [output_net [decode_gate OR5* [list $hwrite $haddr(10) $haddr(11)]]]
set strobe_gate [decode_gate AND3* [list $hsel $htrans1]]
set strobe [output_net $strobe_gate]
set main_running [pin_net [instance {u_ahb_slave.u_main_reset_sync.stage[1]$_DFF_P_}] QN]
puts "ECO: word [$not_word getName], counter read [$not_counter_read getName], strobe [$strobe getName]"

# Zero read
# table read: not hwrite, haddr[12], haddr[14] or haddr[15]
# counter words 56 to 63: a counter read below word 64 with haddr[7:5] all ones
set upper_zero [gate spare_ahb_slave_nor2_0 eco_read_zero_upper A $haddr(14) B $haddr(15)]
set table_read [gate spare_ahb_slave_nor2_1 eco_read_zero_table A $hwrite B $haddr(12)]
set low_pair [gate spare_ahb_slave_nand2_0 eco_read_zero_pair A $haddr(5) B $haddr(6)]
set counter_pair [gate spare_ahb_slave_nor2_2 eco_read_zero_counter A $not_counter_read B $low_pair]
set not_window [gate spare_ahb_slave_aoi22_0 eco_read_zero_outside A1 $upper_zero A2 $table_read \
  B1 $counter_pair B2 $haddr(7)]
set zero_read [gate spare_ahb_slave_nor2_3 eco_read_zero_read A $not_word B $not_window]

# Access strobe
# Outside a main reset a zero read takes no access, so every load of the strobe moves to the
# strobe ANDed with the inverse of zero read and main running. The AO22 is an AND2 with its
# second pair left on TIELO.
set keep_access [gate spare_ahb_slave_nand2_1 eco_read_zero_keep A $zero_read B $main_running]
set access_loads [signal_loads $strobe]
set access [new_net eco_read_zero_access]
foreach iterm $access_loads {
  $iterm disconnect
  $iterm connect $access
}
touch $strobe
set and_gate [take_spare spare_ahb_slave_ao22_0]
connect $and_gate A1 $strobe
connect $and_gate A2 $keep_access
connect $and_gate Y $access
puts "ECO: spare_ahb_slave_ao22_0 drives eco_read_zero_access, [llength $access_loads] loads moved from [$strobe getName]"

# Release 1.6
source [file join $::env(MSR_ROOT) flow eco_reset_launch.tcl]

foreach tie $tie_nets {
  touch $tie
}

# Every listed spare is taken
foreach name $listed {
  set inst [instance $name]
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    error "$name is listed in flow/spares_used.csv but the change does not take it"
  }
}

foreach inst $taken {
  $inst setDoNotTouch 1
}
foreach tie $tie_nets {
  $tie setDoNotTouch 1
}

# Wires
# The changed nets lose their wires here. They are routed on a scratch copy in which every other
# net is held as special wiring, since the router otherwise also moves wires near old markers
# anywhere on the die (46 other nets in the first trial, 40 with no change at all).
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set stream [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
foreach net $touched {
  puts $stream [string map {[ \\[ ] \\]} [$net getName]]
}
close $stream
puts "ECO: [llength $touched] nets to route: [lsort [lmap net $touched {$net getName}]]"
write_def $::env(RESULTS_DIR)/eco_changed.def
orfs_write_db $::env(RESULTS_DIR)/eco_changed.odb
