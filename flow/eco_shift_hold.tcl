# Hold in shift mode, mended on the routed layout with extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc

# Shift constraints in place of the functional ones
# Port budgets count from the tree's arrivals, as in the flow after the tree.
set ::clock_tree_built 1
read_sdc -mode shift $::env(MSR_SHIFT_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_before.spef
read_spef $::env(RESULTS_DIR)/eco_before.spef
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# Repair
# On the layout before this ECO, this extraction read shift hold 0.6 ps worse than sign-off's
# own, so a small margin is enough. Every end padded here costs a buffer or two.
set hold_margin 3
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
read_spef $::env(RESULTS_DIR)/eco_after.spef
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
