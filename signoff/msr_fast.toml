# Cormorant-MSR, flat block: sign-off at the speed grade's limits, main clock 1.1 GHz
include = ["signoff/msr_fast.limits.toml", "signoff/msr_implementation.toml"]
design = "design_fast.json"
patience = 3

# The functional constraints take the main clock's period from MSR_CLK_PERIOD (ps).
[[mode]]
name = "func"
sdc = ["constraints/msr_func.sdc"]
vars = { MSR_CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/msr_shift.sdc"]
