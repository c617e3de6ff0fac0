# Cormorant-MSR: power of the bench's mixed-load run at the specification's 1.0 GHz (own figure)
include = ["signoff/msr.limits.toml", "signoff/msr_implementation.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/msr_func.sdc"]
vars = { MSR_CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/msr_shift.sdc"]

[power]
workload = "test=random,seed=1"
