# Functional constraints with the enable of one bank's clock gate left untimed

source [file join [file dirname [info script]] .. .. constraints msr_func.sdc]
set_false_path -to [get_pins {u_lane[0].u_bank[0].u_gate.u_icg/ENA}]
