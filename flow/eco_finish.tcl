# Database of a metal-only change from its spliced DEF, as the fill result of its flow variant

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_routed.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
