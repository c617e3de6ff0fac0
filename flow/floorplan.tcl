# Outline fixed at RTL freeze
# The first synthesis at egress depth 11 gave 8,964 um2 of cells with scan flops and 6,086 um2 of
# macros, which at 47% utilization and 3:1 came to this core (specification, section Budgets). The
# numbers stand here so that no later netlist can move the outline.

set core_width 309.96
set core_height 103.14
set margin 2.16

# Core sides on the site grid, and rows in pairs so that both core edges end on the same rail
set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set width_sites [expr {$core_width / $site_width}]
set height_rows [expr {$core_height / (2 * $row_height)}]
if {abs($width_sites - round($width_sites)) > 1e-6 || abs($height_rows - round($height_rows)) > 1e-6} {
  utl::error FLW 1 "Core $core_width x $core_height um is not a whole number of sites and row pairs"
}

# Cell and macro area, for the log only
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
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The flow's floorplan step reads both areas right after this script
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Outline: cells %.0f um2 with scan flops, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
