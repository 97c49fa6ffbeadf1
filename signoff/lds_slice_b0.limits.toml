# Bank slice, B0 stepping: the specification's limits with the B0 hold uncertainty and transition limit
kind = "block"
kit = "asap7"

# ceiling: twice the planned 20,000 cells
cells = 40000

[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[routing]
top_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 2.0

# slice share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0
clock_slew_ps = 60
