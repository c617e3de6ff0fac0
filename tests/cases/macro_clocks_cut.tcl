# Macro clock pins taken off their nets, which the gate enable listing must refuse

read_db $::env(MSR_DB)
set block [ord::get_db_block]
set cut 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_256x32 fakeregfile_64x64}} continue
  set name [string map {\\ {}} [$inst getName]]
  if {$::env(MSR_MACROS) ne "all" && $name ni $::env(MSR_MACROS)} continue
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr cut
    }
  }
}
puts "$cut macro clock pins cut"

write_db $::env(MSR_OUT)
