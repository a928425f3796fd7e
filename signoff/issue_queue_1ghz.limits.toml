# Integer issue queue, 1.0 GHz speed grade: the specification's limits for sign-off.
# The same block, outline and pins as the 900 MHz grade, with the core clock at 1.0 GHz.
# Port and clock names follow the plan: clocks clk and aclk, modes func and shift.

kind = "block"
kit = "asap7"

# Twice the planned 52,000 cells, since synthesis settings alone move the count by half.
cells = 104000

[limits]
ir_drop_pct = 2

# Clocks by mode
# The register port stays at 450 MHz in this grade.

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets, functional mode
# The core-side budgets keep the shares of the cycle that they take at 900 MHz:
# 40% for dispatch inputs, 45% for outputs, 55% for the load-return tags.

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "iss*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.11]
output_ns = [0.0, 1.11]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Port budgets, scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Power and static IR drop at the slow corner (SS, 0.63 V, 100 C). Each payload
# macro is taken as 1.3 mW at 900 MHz, so 1.45 mW at 1.0 GHz.
[power]
corner = "SS"
macro_mw.fakeregfile_32x46 = 1.45

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained issue rate at full size with ready sources, from the workload run.
[[goal]]
figure = "bench_issues_per_thousand_cycles"
min = 4000

# The outline of the 900 MHz grade: die 159.516 x 113.940 um.
[[goal]]
figure = "die_area_um2"
min = 18175.0
max = 18175.6
