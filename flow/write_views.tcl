# DEF and netlist of one saved stage, for the open tools and the equivalence check

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
if {[info exists ::env(STAGE_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_*} $::env(STAGE_NETLIST)
}
