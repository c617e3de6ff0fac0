# Cormorant-MSR release 1.6, the metal-only ECO of releases 1.5 and 1.6: sign-off at the
# specification's limits, main clock 1.0 GHz
include = ["signoff/msr.limits.toml", "signoff/msr_eco_implementation.toml"]
design = "build/read_zero/source/design.json"
patience = 3

# The functional constraints take the main clock's period from MSR_CLK_PERIOD (ps).
[[mode]]
name = "func"
sdc = ["constraints/msr_func.sdc"]
vars = { MSR_CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/msr_shift.sdc"]

# The power goal of release 1.4: 10% below the power of 1.3 (128.47 mW) on the same workload
[[goal]]
figure = "power_mw"
max = 115.6
