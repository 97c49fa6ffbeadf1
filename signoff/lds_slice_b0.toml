# Bank slice, B0 stepping: the hold and transition ECO on A0's routed slice
include = "signoff/lds_slice_b0.limits.toml"
design = "designs/lds_slice.json"

# The ECO is proved against A0's final netlist
[files]
synth = "build/lds_slice/final.v"
odb = "build/lds_slice_b0/final.odb"
gds = "build/lds_slice_b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lds_slice_func.sdc"]
vars = { STEPPING = "B0" }

[[mode]]
name = "shift"
sdc = ["constraints/lds_slice_shift.sdc"]
vars = { STEPPING = "B0" }

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# A0's netlist already holds the scan chains, so equivalence compares them too
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement, in A0"

# B0 keeps A0's clock tree, macros, pins and logic; cells are only added, resized or swapped
[frozen]
start = "build/lds_slice/final.odb"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]

# Port budgets of the partition: inputs go straight to input registers and
# outputs come from registers, so the top keeps 60% of the cycle for the lane
# and return buses across the half
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
