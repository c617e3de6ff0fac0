# Lane regions: each lane's own logic is fenced into the two channels between its banks

source [file join [file dirname [info script]] slices.tcl]

set block [ord::get_db_block]

# A fence and not a soft blockage: the global placer treats a soft blockage as blocked and would
# push the arbiter, ingress queues and bank mux out of their channels into the egress bands.
for {set lane 0} {$lane < 4} {incr lane} {
  set banks [dict create]
  foreach inst [macros_of fakeram7_256x32] {
    lassign [lane_and_bank $inst] bank_lane bank
    if {$bank_lane == $lane} {
      dict set banks $bank [$inst getBBox]
    }
  }

  set region [odb::dbRegion_create $block "lane${lane}_channels"]
  $region setRegionType EXCLUSIVE
  foreach {west east} {0 1 2 3} {
    set west_bank [dict get $banks $west]
    set east_bank [dict get $banks $east]
    odb::dbBox_create $region [$west_bank xMax] [$west_bank yMin] [$east_bank xMin] [$west_bank yMax]
  }

  set group [odb::dbGroup_create $region "lane${lane}_logic"]
  foreach inst [$block getInsts] {
    if {[lane_of $inst] == $lane && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
  utl::report "Lane $lane: [llength [$group getInsts]] cells fenced into its channels"
}

source [file join [file dirname [info script]] station_regions.tcl]
