# LDS top, B0 stepping: the specification's limits with the B0 hold uncertainty and transition limit
kind = "block"
kit = "asap7"

# ceiling: twice the planned 18,000 cells of the top's own logic
cells = 36000

[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# core ports abut the shader cores
[[timing.port]]
name = "a_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "b_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# register port at 45% of its period
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# top share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0
clock_slew_ps = 60

# one conflict-free wave32 access per core every 32/LANES cycles, rounded up
[[goal]]
figure = "wave_rate"
value = "bench_wave_cycles / bench_wave_beats"
max = 1.0

[[goal]]
figure = "bench_near_latency"
max = 9

[[goal]]
figure = "bench_far_latency"
max = 11
