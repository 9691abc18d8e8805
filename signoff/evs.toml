include = "signoff/evs.limits.toml"
design = "design.json"

# ctl_clk is divided from the same source as clk, rising edges aligned at the pins
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/flow/synth/evs.v"
def = "build/flow/final/evs.def"
gds = "build/flow/final/evs.gds"

[[mode]]
name = "func"
sdc = ["constraints/evs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evs_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Port budgets that the limits leave open. Scan ports are idle in functional
# operation and take the abutting edges' budget. In scan shift the tester
# drives every port with 40% of the 10 ns period each way.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["net_*", "app_*", "tmr_*", "fbk_*", "s_axil_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
