# LDS top level, B0 stepping: the hold and transition ECO on A0's routed top, on the slices' B0 views
include = "signoff/lds_b0.limits.toml"
design = "designs/lds.json"
patience = 4

# The slice's views: the routed slice's, or a placed slice's for early runs (-D slice_views=build/top_views)
[vars]
slice_views = "build/lds_slice_b0"

# The ECO is proved against A0's final netlist
[files]
synth = "build/lds/final.v"
odb = "build/lds_b0/final.odb"
gds = "build/lds_b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lds_func.sdc"]
vars = { STEPPING = "B0" }

[[mode]]
name = "shift"
sdc = ["constraints/lds_shift.sdc"]
vars = { STEPPING = "B0" }

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "lds_slice"
lef = "$slice_views/lds_slice.lef"
gds = "build/lds_slice_b0/final.gds"
lib = { slow = "$slice_views/lds_slice_slow.lib", fast = "$slice_views/lds_slice_fast.lib", typical = "$slice_views/lds_slice_typical.lib" }

# A0's netlist already holds the scan chains, so equivalence compares them too
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement, in A0"

# B0 keeps A0's clock tree, macros, pins and logic; cells are only added, resized or swapped
[frozen]
start = "build/lds/final.odb"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]

# Reset of the clk domain, from a reset register beside the block. It gates both cores' ready and return
# outputs, so the outside keeps less than the cores' share.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clock ports, driven like the data ports
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan ports, inert in functional mode and timed like the core ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The tester drives and samples every port at 40% of the 10 ns shift cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Crossings, each through a two-flop synchronizer: the mode both ways, the register reset and the request's loading into clk, and rst_n into reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_mode.u_reg_port.requested"]
to = ["u_mode.u_sync_request.meta"]
reason = "requested mode, a level held in the reg_clk domain until the applied mode follows it"

[[crossing]]
scheme = "synchroniser"
from = ["u_mode.paired"]
to = ["u_mode.u_sync_applied.meta"]
reason = "applied mode, a level that changes only once the block has drained"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
to = ["u_mode.u_sync_reg_reset.meta"]
reason = "register reset, a level that holds the applied mode while the reg_clk domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_mode.u_reg_port.request_valid"]
to = ["u_mode.u_sync_valid.meta"]
reason = "request loaded, a level that holds the applied mode while the reg_clk domain loads its request from it after its reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_mode.u_sync_clk_reset.meta"]
reason = "clk-domain reset, a level that ends the loading of the request in the reg_clk domain once seen high for four reg_clk cycles"

# Outputs and inputs that the register map and the request interface leave unused
[[allow]]
what = "constant_output"
names = [
    "reg_rdata[3]", "reg_rdata[4]", "reg_rdata[5]", "reg_rdata[6]", "reg_rdata[7]", "reg_rdata[8]",
    "reg_rdata[9]", "reg_rdata[10]", "reg_rdata[11]", "reg_rdata[12]", "reg_rdata[14]", "reg_rdata[15]",
    "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]",
    "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]",
    "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"
]
reason = "register read data bits that no register defines: CONFIG holds LANES (6) in [7:0] and the bank count (32) in [15:8], so bits 3 to 12 and 14 to 31 read 0 in every register"

[[allow]]
what = "unread_input"
names = [
    "a_req_addr[0]", "a_req_addr[1]", "a_req_addr[16]", "a_req_addr[17]", "a_req_addr[32]", "a_req_addr[33]",
    "a_req_addr[48]", "a_req_addr[49]", "a_req_addr[64]", "a_req_addr[65]", "a_req_addr[80]", "a_req_addr[81]",
    "b_req_addr[0]", "b_req_addr[1]", "b_req_addr[16]", "b_req_addr[17]", "b_req_addr[32]", "b_req_addr[33]",
    "b_req_addr[48]", "b_req_addr[49]", "b_req_addr[64]", "b_req_addr[65]", "b_req_addr[80]", "b_req_addr[81]"
]
reason = "bits [1:0] of each lane's byte address select a byte within the 32-bit word, which the block ignores, as the port table of the interface specification states; since the input register holds each lane's bank and row, no logic reads them"

[[allow]]
what = "unread_input"
names = ["a_req_wave", "b_req_wave"]
reason = "the wave ID travels with a request for the core's own bookkeeping and is not read by the block, as the port table of the interface specification states"

[[allow]]
what = "unread_input"
names = [
    "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]",
    "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
    "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
    "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
    "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
    "reg_wdata[31]"
]
reason = "register write data above bit 0: MODE.PAIRED is the only writable bit, and writes to the other registers are ignored"
