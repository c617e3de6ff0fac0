# Pin placement: child links over their egress queues, parent and AHB on the west edge

source [file join [file dirname [info script]] slices.tcl]

lassign [core_box] core_west core_south core_east core_north

proc bus_bits {name width {first 0}} {
  set bits {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spreads the pins evenly from one end of a span to the other, in list order
proc place_in_span {pins side layer from to} {
  set die [[ord::get_db_block] getDieArea]
  set pitch [expr {($to - $from) / double([llength $pins])}]
  set position [expr {$from + $pitch / 2}]
  foreach pin $pins {
    switch $side {
      north {set location [list $position [microns [$die yMax]]]}
      south {set location [list $position [microns [$die yMin]]]}
      west {set location [list [microns [$die xMin]] $position]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Child links
# Child i sits over its own egress queue: lane L serves north children 2L and 2L+1 and south
# children 8+2L and 9+2L, each taking one half of the slice edge.
set edge_gap 0.5
for {set child 0} {$child < 16} {incr child} {
  set pins [concat \
    [list "child_in_valid\[$child\]"] [bus_bits child_in_data 32 [expr {32 * $child}]] [list "child_in_ready\[$child\]"] \
    [list "child_out_valid\[$child\]"] [bus_bits child_out_data 32 [expr {32 * $child}]] [list "child_out_ready\[$child\]"]]
  set position [expr {$child % 8}]
  lassign [slice_span [expr {$position / 2}]] slice_west slice_east
  set half [expr {($slice_east - $slice_west) / 2}]
  set from [expr {$slice_west + ($position % 2) * $half + $edge_gap}]
  set to [expr {$from + $half - 2 * $edge_gap}]
  place_in_span $pins [expr {$child < 8 ? "north" : "south"}] M5 $from $to
}

# West edge, north to south: AHB, parent receive, parent transmit, main reset and scan
# The parent link pins sit beside their own buffers, which are stacked at mid height.
set buffer_height [microns [[[ord::get_db] findMaster fakeregfile_64x64] getHeight]]
set middle [expr {($core_south + $core_north) / 2}]

set ahb_pins [concat hclk hresetn ahb_hsel ahb_hready ahb_hwrite ahb_hmastlock \
  [bus_bits ahb_htrans 2] [bus_bits ahb_hsize 3] [bus_bits ahb_hburst 3] [bus_bits ahb_hprot 4] \
  [bus_bits ahb_haddr 16] [bus_bits ahb_hwdata 32] ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata 32]]
place_in_span [lreverse $ahb_pins] west M4 [expr {$middle + $buffer_height}] $core_north

set receive_pins [concat [bus_bits parent_in_valid 2] [bus_bits parent_in_data 64] parent_in_ready]
place_in_span [lreverse $receive_pins] west M4 $middle [expr {$middle + $buffer_height}]

set transmit_pins [concat [bus_bits parent_out_valid 2] [bus_bits parent_out_data 64] parent_out_ready]
place_in_span [lreverse $transmit_pins] west M4 [expr {$middle - $buffer_height}] $middle

set test_pins [concat rst_n scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]
place_in_span [lreverse $test_pins] west M4 [expr {$core_south + 4.0}] [expr {$middle - $buffer_height}]

# Clock at the southwest corner, where the cluster's clock spine ends
place_pin -pin_name clk -layer M5 -location [list [expr {$core_west + 2.0}] 0] -force_to_die_boundary
