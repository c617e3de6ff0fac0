# A hold buffer in front of a register's clock pin, which the hold buffer report must refuse

read_db $::env(MSR_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}

set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold999999]
set net [odb::dbNet_create $block hold999999_net]
$clock_pin disconnect
$clock_pin connect $net
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $net
$buffer setLocation {*}[$register getLocation]
$buffer setPlacementStatus PLACED
puts "hold999999 in front of [$register getName]/CLK"

write_db $::env(MSR_OUT)
