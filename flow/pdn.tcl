# Power grid above the signal layers, so that M1 to M7 stay free for signals

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M9 straps of each net every 6.48 um, so that every table bank (8.36 um wide) has a VDD and a
# VSS strap across it. The cell rails reach them through via stacks of one column, which cover
# 0.2% of M5 to M7 where stacks as wide as the straps covered 7%.
# There are no M8 straps. Lying along the rails, each would cut every rail of the other net
# beneath it off from the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.64 -pitch 6.48 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# Memories
# Their M4 supply stripes reach the M9 straps through V4 to V8 stacks, about 160 to a bank.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_64x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M9} -max_columns 1
