# Integer issue queue, the specification's limits for sign-off.
# Port and clock names follow the plan: clocks clk and aclk, modes func and shift.

kind = "block"
kit = "asap7"

# Twice the planned 52,000 cells, since synthesis settings alone move the count by half.
cells = 104000

[limits]
ir_drop_pct = 2

# Clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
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

[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "iss*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.11]
output_ns = [0.0, 1.11]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]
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

# Power and static IR drop at the slow corner (SS, 0.63 V, 100 C), where the
# specification states its targets. Each payload macro is taken as 1.3 mW.
[power]
corner = "SS"
macro_mw.fakeregfile_32x46 = 1.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained issue rate at full size with ready sources, from the workload run.
[[goal]]
figure = "bench_issues_per_thousand_cycles"
min = 4000

# Outline fixed at RTL freeze: 46% utilization in a 1.4 to 1 rectangle,
# die 159.516 x 113.940 um.
[[goal]]
figure = "die_area_um2"
min = 18175.0
max = 18175.6
