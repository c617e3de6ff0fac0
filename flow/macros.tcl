# Macro placement: four table banks per lane slice, both parent buffers in the west column

source [file join [file dirname [info script]] slices.tcl]

set block [ord::get_db_block]
lassign [core_box] core_west core_south core_east core_north
lassign [site_size] site_width

# Macro origins sit on the sites in x, and in y on both the rows and the M4 tracks, which
# share a grid of 2.16 um, so that the macros' M4 pins line up with the routing tracks.
set y_grid 2.16

proc snap {value origin grid} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Table banks
# In each slice: B0 mirrored with pins east, channel, B1 and B2 back to back, channel, B3 with
# pins west. Both channels thus face two banks' pins. B3 of one lane and B0 of the next stand back
# to back on the slice boundary, since rows narrower than 14 um beside a macro get no tap cells.
set bank_master [[ord::get_db] findMaster fakeram7_256x32]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_y [snap [expr {($core_south + $core_north - $bank_height) / 2}] 0 $y_grid]

foreach inst [macros_of fakeram7_256x32] {
  lassign [lane_and_bank $inst] lane bank
  lassign [slice_span $lane] slice_west slice_east
  set west_edge [snap $slice_west $core_west $site_width]
  set east_edge [snap $slice_east $core_west $site_width]
  set middle [snap [expr {($slice_west + $slice_east) / 2}] $core_west $site_width]
  # B1 and B3 abut their eastern neighbours exactly. The bank is no whole number of sites wide,
  # and a gap of 10 nm between two banks' obstructions breaks the spacing rule on M1 to M4.
  switch $bank {
    0 {put_macro $inst $west_edge $bank_y MY}
    1 {put_macro $inst [expr {$middle - $bank_width}] $bank_y R0}
    2 {put_macro $inst $middle $bank_y MY}
    3 {put_macro $inst [expr {$east_edge - $bank_width}] $bank_y R0}
  }
}

# Parent buffers
# Flush with the west core edge and mirrored, so that their pins face the column's logic.
# The receive buffer is above mid height and the transmit buffer below it.
set buffer_height [microns [[[ord::get_db] findMaster fakeregfile_64x64] getHeight]]
set middle [snap [expr {($core_south + $core_north) / 2}] 0 $y_grid]
foreach inst [macros_of fakeregfile_64x64] {
  if {[string match u_parent_rx* [plain_name $inst]]} {
    put_macro $inst $core_west $middle MY
  } else {
    put_macro $inst $core_west [snap_down [expr {$middle - $buffer_height}] 0 $y_grid] MY
  }
}
