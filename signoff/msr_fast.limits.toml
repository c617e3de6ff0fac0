# Cormorant-MSR, level msr_fast (flat): the 1.1 GHz speed grade of the same block
# Every limit is the specification's, with the main clock at 1.1 GHz and the macro power of
# a full rate at that clock
kind = "block"
kit = "asap7"

# planned size about 50,000 cells, held at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis at full rate, estimates: the specification's figures at 1.0 GHz,
# scaled by the clock
[power.macro_mw]
fakeram7_256x32 = 3.3
fakeregfile_64x64 = 4.4

# main clock 1.1 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# fabric clock 500 MHz, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# port budgets in ns as the specification states them, not scaled with the clock
# child links
[[timing.port]]
name = ["child_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# parent link
[[timing.port]]
name = ["parent_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite, on hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan chains during shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and the rest
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput of the sustained workload
[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "bench_child_events_per_cycle"
min = 1.0

# uncontended latency in cycles
[[goal]]
figure = "bench_child_to_child_cycles"
max = 9

[[goal]]
figure = "bench_parent_to_child_cycles"
max = 10

[[goal]]
figure = "bench_child_to_parent_cycles"
max = 10

# outline fixed at RTL freeze: die 314.28 x 107.46 um, from 47% starting utilization
[[goal]]
figure = "die_area_um2"
max = 33773
