# Floorplan check of a placed DEF: utilization, keep-outs, lane regions, pins, macros, grid, scan, layers

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir slices.tcl]

foreach lef $::env(MSR_LEFS) {
  read_lef $lef
}
foreach lib $::env(MSR_LIBS) {
  read_liberty $lib
}
read_def $::env(MSR_DEF)
set block [ord::get_db_block]
set detailed [expr {$::env(MSR_STAGE) eq "detailed"}]

set passed 0
set failed 0
proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "pass  %-22s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-22s %s" $name $detail]
  }
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc inside {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer X0 Y0 X1 Y1
  return [expr {$x0 >= $X0 - 1e-6 && $y0 >= $Y0 - 1e-6 && $x1 <= $X1 + 1e-6 && $y1 <= $Y1 + 1e-6}]
}

proc overlap {a b} {
  lassign $a x0 y0 x1 y1
  lassign $b X0 Y0 X1 Y1
  return [expr {$x0 < $X1 - 1e-6 && $X0 < $x1 - 1e-6 && $y0 < $Y1 - 1e-6 && $Y0 < $y1 - 1e-6}]
}

# Before legalization a cell counts where its centre is
proc place_box {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {$::detailed} {
    return [list $x0 $y0 $x1 $y1]
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  return [list $x $y $x $y]
}

proc physical_only {inst} {
  return [string match TAPCELL* [[$inst getMaster] getName]]
}

# Constraints
# Names that match nothing only warn in the timer, so the warnings are counted here.
set ::unmatched {}
rename sta::sta_warn sta::sta_warn_unchecked
proc sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  sta::sta_warn_unchecked $id $message
}
read_sdc $::env(MSR_SDC)
result constraints [expr {[llength $::unmatched] == 0}] "[llength $::unmatched] names in the SDC match nothing"

# The spare flops have their clock pin on a tie cell, so they are the only registers let go
# without a clock. The spare check holds them to that.
with_output_to_variable report {
  check_setup -no_clock -verbose
}
set unclocked {}
set spare_flops 0
foreach line [lrange [split [string trim $report] \n] 1 end] {
  set pin [string map {\\ {}} [string trim $line]]
  if {[regexp {^spare_\w+/CLK$} $pin]} {
    incr spare_flops
  } elseif {$pin ne ""} {
    lappend unclocked $pin
  }
}
result check_setup [expr {[check_setup -multiple_clock -loops -generated_clocks -verbose] && [llength $unclocked] == 0}] \
  "[llength $unclocked] unclocked registers [lrange $unclocked 0 3] besides $spare_flops spare flops, loops, generated clocks"

# Only the scan outputs may go without an output delay, and only while a set_max_delay bounds
# them, as in functional mode.
with_output_to_variable report {
  check_setup -no_output_delay -verbose
}
set free_outputs {}
set bounded_outputs 0
foreach line [lrange [split [string trim $report] \n] 1 end] {
  set name [string trim $line]
  if {[string match scan_out* $name] && [llength [find_timing_paths -to [get_ports $name] -path_delay max]] > 0} {
    incr bounded_outputs
  } else {
    lappend free_outputs $name
  }
}
result outputs [expr {[llength $free_outputs] == 0}] \
  "[llength $free_outputs] outputs without a delay or bound [lrange $free_outputs 0 3], besides $bounded_outputs under set_max_delay"

# Only the resets and the scan inputs may go without an input delay, while a set_max_delay bounds
# their paths; an input that drives nothing, as a scan input before stitching, passes too.
with_output_to_variable report {
  check_setup -no_input_delay -verbose
}
set free_inputs {}
set idle_inputs 0
set bounded_inputs 0
foreach line [lrange [split [string trim $report] \n] 1 end] {
  set name [string trim $line]
  set net [[$block findBTerm $name] getNet]
  if {[regexp {^(rst_n|hresetn|scan_in)} $name] && [llength [find_timing_paths -from [get_ports $name] -path_delay max]] > 0} {
    incr bounded_inputs
  } elseif {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    incr idle_inputs
  } else {
    lappend free_inputs $name
  }
}
result inputs [expr {[llength $free_inputs] == 0}] \
  "[llength $free_inputs] inputs without a delay or bound [lrange $free_inputs 0 3], besides $bounded_inputs under set_max_delay and $idle_inputs that drive nothing"

# Scan inputs stay open until the chains are stitched, and the chain heads are bounded by
# set_max_delay from the scan ports: these are the only endpoints let go
with_output_to_variable report {
  check_setup -unconstrained_endpoints -verbose
}
set open_inputs [dict create]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    dict set open_inputs "[plain_name $inst]/SI" 1
  }
}
set unconstrained {}
set open_scan_inputs 0
set bounded_endpoints 0
foreach line [lrange [split [string trim $report] \n] 1 end] {
  set pin [string map {\\ {}} [string trim $line]]
  if {[dict exists $open_inputs $pin]} {
    incr open_scan_inputs
  } elseif {[string match */SI $pin] && [llength [find_timing_paths -to [get_pins $pin] -path_delay max]] > 0} {
    incr bounded_endpoints
  } elseif {$pin ne ""} {
    lappend unconstrained $pin
  }
}
result endpoints [expr {[llength $unconstrained] == 0}] \
  "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 3], besides $open_scan_inputs open scan inputs and $bounded_endpoints under set_max_delay"

# Utilization
# The outline gives 47% from the netlist, and placement repair adds its buffers on top.
lassign [core_box] core_west core_south core_east core_north
set core_width [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![physical_only $inst]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {$utilization >= 46.0 && $utilization <= 56.0}] \
  [format "%.1f%% of the core (46 to 56), cells %.0f um2, macros %.0f um2" $utilization $cell_area $macro_area]
set aspect [expr {$core_width / $core_height}]
result outline [expr {abs($aspect - 3.0) < 0.06}] [format "core %.2f x %.2f um, aspect %.3f (3:1)" $core_width $core_height $aspect]

# The outline is fixed at RTL freeze
result frozen_outline [expr {abs($core_width - 309.96) < 0.005 && abs($core_height - 103.14) < 0.005}] \
  [format "core %.2f x %.2f um, frozen at 309.96 x 103.14 um" $core_width $core_height]

# Macros
set halo [expr {$::env(MSR_HALO)}]
lassign [site_size] site_width
set macros {}
set misplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [box_um [$inst getBBox]]
    # One vertical edge on the site grid: banks that abut a neighbour have only their east edge on it
    set west_on_grid [expr {abs(fmod([lindex $box 0] - $core_west + 1e-6, $site_width)) < 2e-6}]
    set east_on_grid [expr {abs(fmod([lindex $box 2] - $core_west + 1e-6, $site_width)) < 2e-6}]
    set on_grid [expr {($west_on_grid || $east_on_grid) && abs(fmod([lindex $box 1] + 1e-6, 2.16)) < 2e-6}]
    if {![$inst isFixed] || ![inside $box [core_box]] || !$on_grid} {
      lappend misplaced [plain_name $inst]
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first ne $second && [overlap [box_um [$first getBBox]] [box_um [$second getBBox]]]} {
      lappend misplaced [plain_name $first]
    }
  }
}
result macros [expr {[llength $macros] == 18 && [llength $misplaced] == 0}] \
  "[llength $macros] macros, fixed, inside the core, on the grid, apart; wrong: [lsort -unique $misplaced]"

set wrong {}
foreach inst [macros_of fakeram7_256x32] {
  lassign [lane_and_bank $inst] lane bank
  set expected [lindex {MY R0 MY R0} $bank]
  lassign [slice_span $lane] slice_west slice_east
  set box [box_um [$inst getBBox]]
  set slice_box [list [expr {$slice_west - $site_width}] $core_south [expr {$slice_east + $site_width}] $core_north]
  if {[$inst getOrient] ne $expected || ![inside $box $slice_box]} {
    lappend wrong "[plain_name $inst] [$inst getOrient]"
  }
}
foreach inst [macros_of fakeregfile_64x64] {
  lassign [box_um [$inst getBBox]] x0
  if {[$inst getOrient] ne "MY" || abs($x0 - $core_west) > 1e-6} {
    lappend wrong "[plain_name $inst] [$inst getOrient]"
  }
}
result orientation [expr {[llength $wrong] == 0}] "banks B0 and B2 MY, B1 and B3 R0 in their slices, parent buffers MY on the west edge; wrong: $wrong"

# Keep-outs
# No row reaches into a macro's halo, and after legalization no cell does either.
set intruders {}
foreach row [$block getRows] {
  set row_box [box_um [$row getBBox]]
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    if {[overlap $row_box [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]]} {
      lappend intruders [$row getName]
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {!$detailed || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    if {[overlap $box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
      lappend intruders [plain_name $inst]
      break
    }
  }
}
result keep_outs [expr {[llength $intruders] == 0}] \
  "no row[expr {$detailed ? " and no cell" : ""}] within $halo um of a macro; [llength $intruders] found [lrange $intruders 0 4]"

# Lane regions
# The fences find the lane's cells by name, so cells without their module's path would be held
# out of their own channels. Only the top's own glue logic may go without one.
set netlist_cells 0
set unnamed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [physical_only $inst]} {
    continue
  }
  if {[regexp {^u_} [plain_name $inst]]} {
    incr netlist_cells
  } elseif {[regexp {^_\d+_$} [plain_name $inst]]} {
    incr netlist_cells
    incr unnamed
  }
}
set unnamed_share [expr {100.0 * $unnamed / max($netlist_cells, 1)}]
result cell_names [expr {$unnamed_share <= 5.0}] \
  [format "%d of %d netlist cells (%.1f%%, at most 5) carry no module path" $unnamed $netlist_cells $unnamed_share]

# Repair buffers join no group, and those on the lane's own nets may sit in its channels.
# Global placement leaves a few cells astride a fence's edge, which legalization then settles,
# so up to 2% of the lane's cells may be out of place until then.
for {set lane 0} {$lane < 4} {incr lane} {
  set region [$block findRegion "lane${lane}_channels"]
  if {$region eq "NULL"} {
    result "lane${lane}_region" 0 "region lane${lane}_channels is missing"
    continue
  }
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [box_um $box]
  }
  set outside 0
  set members 0
  set strangers 0
  set buffers 0
  set spares 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [physical_only $inst]} {
      continue
    }
    set box [place_box $inst]
    set within 0
    foreach region_box $boxes {
      if {[inside $box $region_box]} {
        set within 1
      } elseif {[overlap $box $region_box]} {
        set within -1
      }
    }
    if {[lane_of $inst] == $lane} {
      incr members
      if {$within != 1} {
        incr outside
      }
    } elseif {$within != 0 && [string match "spare_lane${lane}_*" [plain_name $inst]]} {
      incr spares
    } elseif {$within != 0 && [regexp {^u_|^_\d+_$|^spare_} [plain_name $inst]]} {
      incr strangers
    } elseif {$within != 0} {
      incr buffers
    }
  }
  # Global placement keeps regions only loosely and legalization enforces them, so a few
  # percent may stray before it; after detailed placement none may.
  set allowed [expr {$detailed ? 0 : 0.05 * $members}]
  result "lane${lane}_region" [expr {[$region getRegionType] eq "EXCLUSIVE" && [llength $boxes] == 2 && $members > 0 && $outside <= $allowed && $strangers <= $allowed}] \
    "[$region getRegionType] over [llength $boxes] channels, $members lane cells, $outside outside it, $strangers cells of other logic, $spares spare cells and $buffers repair buffers in it"
}

# Pins
set die [box_um [$block getDieArea]]
lassign $die die_west die_south die_east die_north
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [[$box getTechLayer] getName]]
}
proc side {x y} {
  lassign $::die die_west die_south die_east die_north
  if {abs($y - $die_north) < 0.2} {return north}
  if {abs($y - $die_south) < 0.2} {return south}
  if {abs($x - $die_west) < 0.2} {return west}
  if {abs($x - $die_east) < 0.2} {return east}
  return inside
}

set misplaced {}
set previous_east(north) $die_west
set previous_east(south) $die_west
for {set child 0} {$child < 16} {incr child} {
  set expected_side [expr {$child < 8 ? "north" : "south"}]
  set position [expr {$child % 8}]
  lassign [slice_span [expr {$position / 2}]] slice_west slice_east
  set half [expr {($slice_east - $slice_west) / 2}]
  set span_west [expr {$slice_west + ($position % 2) * $half}]
  set span_east [expr {$span_west + $half}]
  set names [list "child_in_valid\[$child\]" "child_in_ready\[$child\]" "child_out_valid\[$child\]" "child_out_ready\[$child\]"]
  for {set bit [expr {32 * $child}]} {$bit < 32 * $child + 32} {incr bit} {
    lappend names "child_in_data\[$bit\]" "child_out_data\[$bit\]"
  }
  set child_west $die_east
  set child_east $die_west
  foreach name $names {
    lassign [pin_place $name] x y layer
    if {[side $x $y] ne $expected_side || $layer ne "M5" || $x < $span_west || $x > $span_east} {
      lappend misplaced $name
    }
    set child_west [expr {min($child_west, $x)}]
    set child_east [expr {max($child_east, $x)}]
  }
  if {$child_west < $previous_east($expected_side)} {
    lappend misplaced "child $child out of order"
  }
  set previous_east($expected_side) $child_east
}
result child_pins [expr {[llength $misplaced] == 0}] "children 0-7 north, 8-15 south, west to east, each over its own half slice, on M5; wrong: [lrange $misplaced 0 5]"

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match child_* $name] || [$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  lassign [pin_place $name] x y layer
  if {[side $x $y] ne "west" || $layer ne "M4"} {
    lappend misplaced $name
  }
}
lassign [pin_place clk] x y layer
if {[side $x $y] ne "south" || $x > $core_west + $::west_column_width} {
  lappend misplaced clk
}
result west_pins [expr {[llength $misplaced] == 0}] "parent, AHB, resets and scan on the west edge on M4, clk at the southwest corner; wrong: [lrange $misplaced 0 5]"

# Power grid and supplies
set stripes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getWireShapeType] eq "STRIPE"} {
        lappend stripes [[$shape getTechLayer] getName]
      }
    }
  }
  set pin_layers {}
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  result "${net_name}_pins" [expr {[llength $pin_layers] > 0 && [lsort -unique $pin_layers] eq "M9"}] "supply pins on [lsort -unique $pin_layers]"
}
set stripe_layers [lsort -unique $stripes]
result power_layers [expr {[llength $stripe_layers] > 0 && [llength [lsearch -all -inline -not -regexp $stripe_layers {^M[89]$}]] == 0}] \
  "power straps on $stripe_layers, rails on M1 and M2"

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend unconnected "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result supply_pins [expr {[llength $unconnected] == 0}] "[llength $unconnected] supply pins off their nets [lrange $unconnected 0 4]"
# Cells reach the rails only once they stand in rows, so before detailed placement the grid is
# checked without them.
foreach net_name {VDD VSS} {
  set broken [catch {check_power_grid -net $net_name {*}[expr {$detailed ? "" : "-floorplanning"}]} message]
  result "${net_name}_grid" [expr {!$broken}] [expr {$broken ? $message : "every shape of the grid connected"}]
}

# Placement
if {$detailed} {
  set illegal [catch {check_placement -verbose} message]
  result placement [expr {!$illegal}] [expr {$illegal ? $message : "every cell legal"}]
}

# Scan flops
# Port behind a chain of buffers and an even number of inverters, as repair leaves it
proc source_port {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 ? "" : [$bterm getName]}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
# Every flop outside the reset synchronizers and the spare cells is a scan flop whose enable
# comes from scan_en
set plain {}
set loose {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(u_main_reset\.|u_fabric_reset\.|spare_)} [plain_name $inst]]} {
    continue
  }
  if {[string match DFF* $master]} {
    lappend plain [plain_name $inst]
  } elseif {[string match SDF* $master]} {
    incr scan_flops
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend loose [plain_name $inst]
    }
  }
}
result scan_flops [expr {[llength $plain] == 0 && [llength $loose] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 2], [llength $loose] enables not from scan_en"

# Scan chains
# Each chain is traced from its scan_in port through the scan inputs and lockup latches to a
# scan_out port. Before stitching the scan inputs are open and this item is not judged.
proc next_hop {net} {
  # Repair may have put buffers or inverters on a hop, so they are passed through.
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return END
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend front $output
        }
      }
    }
  }
  return NULL
}
if {$detailed || [llength [dict keys $open_inputs]] == 0} {
  set lengths {}
  set bad_chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set ended 0
    for {set hop 0} {$net ne "NULL" && $hop < 20000} {incr hop} {
      set inst [next_hop $net]
      if {$inst eq "END"} {
        set ended 1
        break
      }
      if {$inst eq "NULL"} {
        break
      }
      if {[string match SDF* [[$inst getMaster] getName]]} {
        incr length
      }
      set output NULL
      foreach name {QN Q} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set output [$iterm getNet]
          break
        }
      }
      set net $output
    }
    lappend lengths $length
    if {!$ended} {
      lappend bad_chains $chain
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set stitched [tcl::mathop::+ {*}$lengths]
  result chains [expr {[llength $bad_chains] == 0 && $shortest > 0 && $longest <= 1.1 * $shortest && $stitched == $scan_flops}] \
    "16 chains of $shortest to $longest scan flops, $stitched of $scan_flops stitched; not reaching scan_out: $bad_chains"
}

# Routing layers
# Signals stay on M2 to the specification's top layer, and each planned bus keeps to it too.
set limits [open [file join $flow_dir .. signoff msr.limits.toml]]
regexp {top_layer\s*=\s*"(M\d)"} [read $limits] -> top_layer
close $limits
lassign $::env(MSR_ROUTING_LAYERS) lowest highest
result signal_layers [expr {$lowest eq "M2" && $highest eq $top_layer}] "flow routes signals on $lowest to $highest, the specification's top layer is $top_layer"

source [file join $flow_dir bus_nets.tcl]
set beyond {}
foreach bus [bus_plan] {
  lassign $bus name pattern layers
  foreach layer $layers {
    if {[string range $layer 1 end] > [string range $top_layer 1 end] || [string range $layer 1 end] < 2} {
      lappend beyond $name
    }
  }
}
result bus_layers [expr {[llength $beyond] == 0}] "every planned bus on layers M2 to $top_layer; beyond: $beyond"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
