# Parasitics and timing model of the routed block at one corner
# Each corner gets a session of its own, because with several corners loaded the fast view gets
# the slow corner's clock to output, which would hide hold misses at the top.

foreach lib $::env(MSR_LIBS) {
  read_liberty $lib
}
read_db $::env(MSR_ODB)

# Parasitics
# The kit's extraction rules hold a single model, so every corner has the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(MSR_RCX_RULES)
write_spef $::env(MSR_SPEF)
read_spef $::env(MSR_SPEF)

# Functional constraints without the port drivers
# A driving cell on the clock port would be counted into every arc of the view.
read_sdc $::env(MSR_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name msr_$::env(MSR_CORNER) -cell_name msr $::env(MSR_LIBERTY)
