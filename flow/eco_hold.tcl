# Hold in both modes, mended on the routed layout with extracted wires

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
set ::clock_tree_built 1

# Extracted wires first
# The functional constraints count port budgets from the register nearest the mean clock arrival,
# chosen from the wires loaded when they are read. Read before the wires, they chose a register
# clocked about 9 ps later at FF than sign-off's, and this repair read port hold that much too well.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_before.spef
read_spef $::env(RESULTS_DIR)/eco_before.spef

# Functional mode as sign-off times it: the functional constraints again, now with scan_en held
# low, and port budgets from the tree's arrivals. The wires are read again after them, as sign-off
# does, since the arrivals that the constraints ask for keep each net's reduced model.
read_sdc $::env(MSR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/eco_before.spef
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# Repair
# On the layouts before this ECO, this extraction read hold 0.6 ps (shift) to 4 ps (functional)
# worse than sign-off's own, so a small margin is enough. Every end padded here costs a buffer
# or two. The functional ends that the flow left are port inputs whose short paths share their
# first cells with long ones, so the repair pads them here, past those cells.
set hold_margin 3
remove_fillers
global_route -start_incremental
source [file join $::env(MSR_ROOT) flow eco_pad_hold.tcl]
report_worst_slack -max
unpad_setup_paths 20
repair_timing -hold -hold_margin $hold_margin -setup_margin 20 -skip_cell_moves
report_worst_slack -min
pad_hold_ends $hold_margin 10 BUFx2_ASAP7_75t_R 35 400
report_worst_slack -min

# Port inputs
set port_hold_margin 5
pad_hold_ends $port_hold_margin 10 BUFx2_ASAP7_75t_R 35 400 [all_inputs -no_clocks]
report_worst_slack -min
report_worst_slack -max

# Shift constraints in place of the functional ones
read_sdc -mode shift $::env(MSR_SHIFT_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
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
