# Scan flops in place of plain ones

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Commands of a written SDC, one per list item
proc sdc_commands {} {
  set file [file tempfile path]
  close $file
  write_sdc $path
  set channel [open $path]
  set commands {}
  set command ""
  foreach line [split [read $channel] \n] {
    append command $line \n
    if {[info complete $command]} {
      lappend commands [string trim $command]
      set command ""
    }
  }
  close $channel
  file delete $path
  return $commands
}

# The timer drops every exception that names a pin of a removed flop, so they are put back
# once the scan flop of the same name is in its place.
set constraints [sdc_commands]

# The reset synchronizers keep their plain flops, since no scan flop has an asynchronous clear
set kept 0
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [$inst getMaster]
  if {![regsub {^DFF([HL])QN(x\d)_} [$plain getName] {SDF\1\2_} twin_name]} {
    continue
  }
  if {[regexp {^u_(main|fabric)_reset\.} [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend missing $twin_name
    continue
  }

  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # The scan input stays open until the chains are stitched after global placement
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

if {[llength $missing] > 0} {
  utl::error FLW 902 "No scan twin in the libraries: [lsort -unique $missing]"
}
utl::report "Scan flops: $swapped swapped, $kept kept plain in the reset synchronizers"

# Exceptions on the old flops
set restored 0
set remaining [sdc_commands]
foreach command $constraints {
  if {[lsearch -exact $remaining $command] < 0} {
    uplevel #0 $command
    incr restored
  }
}
utl::report "Scan flops: $restored constraints on the old flops restored"
