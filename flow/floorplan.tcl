# Outline from the netlist's area: 3:1, 47% of the core taken by cells and macros

set utilization 0.47
set aspect 3.0
set margin 2.16
set block [ord::get_db_block]

# Flops are counted at the size of their scan twin, which replaces them right after the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QN(x\d)_} [$master getName] {SDF\1\2_} twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core sides on the site grid, and rows in pairs so that both core edges end on the same rail
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double([$block getDbUnitsPerMicron])}]
set row_height [expr {[$site getHeight] / double([$block getDbUnitsPerMicron])}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {2 * round(sqrt($core_area / $aspect) / (2 * $row_height)) * $row_height}]

# The flow's floorplan step reads both areas right after this script
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Outline: cells %.0f um2 with scan flops, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
