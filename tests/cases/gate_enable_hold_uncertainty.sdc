# Functional constraints with a hold uncertainty that no gate enable can meet

source [file join [file dirname [info script]] .. .. constraints msr_func.sdc]
set_clock_uncertainty -hold 300 [get_clocks clk]
