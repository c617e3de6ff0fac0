# Cormorant-MSR release 1.6, the metal-only ECO of releases 1.5 and 1.6: sign-off at the
# speed grade's limits, main clock 1.1 GHz
include = ["signoff/msr_fast.limits.toml", "signoff/msr_eco_implementation.toml"]
design = "build/read_zero/source/design_fast.json"
patience = 3

# The functional constraints take the main clock's period from MSR_CLK_PERIOD (ps).
[[mode]]
name = "func"
sdc = ["constraints/msr_func.sdc"]
vars = { MSR_CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/msr_shift.sdc"]

# The power workload. The locked testbench runs hclk at twice its clk period (2.006 times), so
# with clk at the grade's 0.909 ns it runs hclk at about 1.82 ns, faster than the specification's
# 2.0 ns. Power and drop are judged in a mode of their own, "workload", that times the same layout
# with hclk at twice the grade's clk period (1.818 ns) beside clk at 0.909 ns, every other
# constraint and budget as in func. Func keeps hclk at 2.0 ns.
[[mode]]
name = "workload"
sdc = ["constraints/msr_func.sdc"]
vars = { MSR_CLK_PERIOD = "909", MSR_HCLK_PERIOD = "1818" }

[[timing.clock]]
name = ["clk"]
modes = ["workload"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["workload"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = ["child_*"]
modes = ["workload"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["parent_*"]
modes = ["workload"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["workload"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[power]
mode = "workload"
workload = "test=workload +period_ns=0.909"

# The power goal of release 1.4: 10% below the power of 1.3 (140.99 mW in the workload mode) on the same workload
[[goal]]
figure = "power_mw"
max = 126.9
