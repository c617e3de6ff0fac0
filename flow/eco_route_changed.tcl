# Routing of a metal-only change on its scratch copy, where only the changed nets are regular
# nets and every other wire is held as special wiring

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_scratch.def

source $::env(FASTROUTE_TCL)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
write_def $::env(RESULTS_DIR)/eco_scratch_routed.def
