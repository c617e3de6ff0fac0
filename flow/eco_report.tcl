# Timing of one mode on a routed layout with its extracted wires, before or after the ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_REPORT_DB) eco_input.sdc
set ::clock_tree_built 1
# Wires before the constraints, which pick their port budgets' reference register with the wires
# loaded, and again after them, as sign-off reads them
read_spef $::env(RESULTS_DIR)/$::env(ECO_REPORT_SPEF)
if {$::env(ECO_REPORT_MODE) eq "shift"} {
  read_sdc -mode shift $::env(MSR_SHIFT_SDC)
} else {
  # scan_en held low, as sign-off's functional mode has it
  read_sdc $::env(MSR_SDC)
}
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(ECO_REPORT_SPEF)

puts "Mode $::env(ECO_REPORT_MODE), $::env(ECO_REPORT_DB) with $::env(ECO_REPORT_SPEF)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
