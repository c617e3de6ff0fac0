# Power grid above the signal layers, so that M1 to M7 stay free for signals

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M9 straps of each net every 3.24 um. A table bank or parent buffer (8.36 um wide) then lies
# under two or three straps of each net, and every strap reaches each of its M4 stripes through a
# stack whose V5 is a single cut (11.8 ohm). With straps every 6.48 um there were half as many
# stacks, and the parent buffers dropped 5.3%. The cell rails reach the straps through via stacks
# of one column, which cover 0.2% of M5 to M7 where stacks as wide as the straps covered 7%.
# There are no M8 straps. Lying along the rails, each would cut every rail of the other net
# beneath it off from the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.82 -pitch 3.24 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# Table banks
# Their M4 supply stripes reach the M9 straps through V4 to V8 stacks, about 320 to a bank.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M9} -max_columns 1

# Parent buffers
# Each draws 13.6 mA at full rate, against 8.3 mA for a bank. Their stacks take four cuts on V4
# and V6 to V8, so that the single V5 cut is most of a stack's resistance. With the strap's full
# width of cuts, the M7 landings were 0.8 um wide, over the deck's 0.64 um for M7 across its
# direction. The buffers sit at the west edge, clear of the buses.
define_pdn_grid -name parent_buffers -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid parent_buffers -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 4
