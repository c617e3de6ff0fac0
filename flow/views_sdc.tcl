# Constraints of one mode as the routed block is timed, for hand-off
# The project's SDC counts port budgets from the mean clock arrival of this layout. Written out,
# each budget names the register that stands at that mean, so the file needs no procs of its own.

foreach lib $::env(MSR_LIBS) {
  read_liberty $lib
}
read_db $::env(MSR_ODB)
read_spef $::env(MSR_SPEF)

set ::clock_tree_built 1
read_sdc $::env(MSR_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(MSR_OUT_SDC)
