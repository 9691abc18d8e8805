# Sign-off of the 2:1 derivative evs_w, the A-step's netlist in its own
# floorplan. Written by flow/derivative.py from signoff/evs.toml and the
# floorplan's DEF: the limits, layout files, supply sources and goals
# differ. Do not edit.
include = "signoff/evs_w.limits.toml"
design = "design_w.json"

# ctl_clk is divided from the same source as clk, rising edges aligned at the pins
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/flow_w/synth/evs.v"
def = "build/flow_w/final/evs.def"
gds = "build/flow_w/final/evs.gds"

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

# The lockup latch holds the last clk bit of the one chain that changes to
# ctl_clk flops, for half a clk period.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain moves from clk to ctl_clk flops"

# Every register port response is OKAY.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register port never answers with an error, so both responses are tied to OKAY (0)"

# The register port ignores the low two address bits, and no register has a
# writable bit above 15.
[[allow]]
what = "unread_input"
names = [
  "s_axil_awaddr[0]",
  "s_axil_awaddr[1]",
  "s_axil_araddr[0]",
  "s_axil_araddr[1]",
  "s_axil_wdata[16]",
  "s_axil_wdata[17]",
  "s_axil_wdata[18]",
  "s_axil_wdata[19]",
  "s_axil_wdata[20]",
  "s_axil_wdata[21]",
  "s_axil_wdata[22]",
  "s_axil_wdata[23]",
  "s_axil_wdata[24]",
  "s_axil_wdata[25]",
  "s_axil_wdata[26]",
  "s_axil_wdata[27]",
  "s_axil_wdata[28]",
  "s_axil_wdata[29]",
  "s_axil_wdata[30]",
  "s_axil_wdata[31]",
  "s_axil_wstrb[2]",
  "s_axil_wstrb[3]",
]
reason = "byte address bits 1:0 are ignored, and every writable field lies in bits 15:0, so write data 31:16 and its byte strobes 3:2 go nowhere"

# Resets

# Each reset pin is asynchronous and enters its domain through a two-flop
# synchronizer. Sign-off searches no crossings in scan shift, so the entry
# names the functional mode alone.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
to = ["*rst_n_first_stage*"]
modes = ["func"]
reason = "two-flop synchronizer behind each reset pin (evs_reset_sync)"

# Power

# The workload run keeps every slot busy with its resident flow, and its window
# is the sustained part. The chip feeds each rail from bump rows 50 um apart,
# VSS rows halfway between VDD rows, and each row meets every M9 strap of its
# rail, so each strap takes a source every 50 um. Outline 247.320 x 124.740 um.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 5.6, 25.0], ["M9", 11.6, 25.0], ["M9", 17.6, 25.0], ["M9", 23.6, 25.0], ["M9", 29.6, 25.0], ["M9", 35.6, 25.0], ["M9", 41.6, 25.0], ["M9", 47.6, 25.0], ["M9", 53.6, 25.0], ["M9", 59.6, 25.0], ["M9", 65.6, 25.0], ["M9", 71.6, 25.0], ["M9", 77.6, 25.0], ["M9", 83.6, 25.0], ["M9", 89.6, 25.0], ["M9", 95.6, 25.0], ["M9", 101.6, 25.0], ["M9", 107.6, 25.0], ["M9", 113.6, 25.0], ["M9", 119.6, 25.0], ["M9", 125.6, 25.0], ["M9", 131.6, 25.0], ["M9", 137.6, 25.0], ["M9", 143.6, 25.0], ["M9", 149.6, 25.0], ["M9", 155.6, 25.0], ["M9", 161.6, 25.0], ["M9", 167.6, 25.0], ["M9", 173.6, 25.0], ["M9", 179.6, 25.0], ["M9", 185.6, 25.0], ["M9", 191.6, 25.0], ["M9", 197.6, 25.0], ["M9", 203.6, 25.0], ["M9", 209.6, 25.0], ["M9", 215.6, 25.0], ["M9", 221.6, 25.0], ["M9", 227.6, 25.0], ["M9", 233.6, 25.0], ["M9", 239.6, 25.0], ["M9", 245.6, 25.0],
  ["M9", 5.6, 75.0], ["M9", 11.6, 75.0], ["M9", 17.6, 75.0], ["M9", 23.6, 75.0], ["M9", 29.6, 75.0], ["M9", 35.6, 75.0], ["M9", 41.6, 75.0], ["M9", 47.6, 75.0], ["M9", 53.6, 75.0], ["M9", 59.6, 75.0], ["M9", 65.6, 75.0], ["M9", 71.6, 75.0], ["M9", 77.6, 75.0], ["M9", 83.6, 75.0], ["M9", 89.6, 75.0], ["M9", 95.6, 75.0], ["M9", 101.6, 75.0], ["M9", 107.6, 75.0], ["M9", 113.6, 75.0], ["M9", 119.6, 75.0], ["M9", 125.6, 75.0], ["M9", 131.6, 75.0], ["M9", 137.6, 75.0], ["M9", 143.6, 75.0], ["M9", 149.6, 75.0], ["M9", 155.6, 75.0], ["M9", 161.6, 75.0], ["M9", 167.6, 75.0], ["M9", 173.6, 75.0], ["M9", 179.6, 75.0], ["M9", 185.6, 75.0], ["M9", 191.6, 75.0], ["M9", 197.6, 75.0], ["M9", 203.6, 75.0], ["M9", 209.6, 75.0], ["M9", 215.6, 75.0], ["M9", 221.6, 75.0], ["M9", 227.6, 75.0], ["M9", 233.6, 75.0], ["M9", 239.6, 75.0], ["M9", 245.6, 75.0],
]
sources.VSS = [
  ["M9", 3.0, 50.0], ["M9", 9.0, 50.0], ["M9", 15.0, 50.0], ["M9", 21.0, 50.0], ["M9", 27.0, 50.0], ["M9", 33.0, 50.0], ["M9", 39.0, 50.0], ["M9", 45.0, 50.0], ["M9", 51.0, 50.0], ["M9", 57.0, 50.0], ["M9", 63.0, 50.0], ["M9", 69.0, 50.0], ["M9", 75.0, 50.0], ["M9", 81.0, 50.0], ["M9", 87.0, 50.0], ["M9", 93.0, 50.0], ["M9", 99.0, 50.0], ["M9", 105.0, 50.0], ["M9", 111.0, 50.0], ["M9", 117.0, 50.0], ["M9", 123.0, 50.0], ["M9", 129.0, 50.0], ["M9", 135.0, 50.0], ["M9", 141.0, 50.0], ["M9", 147.0, 50.0], ["M9", 153.0, 50.0], ["M9", 159.0, 50.0], ["M9", 165.0, 50.0], ["M9", 171.0, 50.0], ["M9", 177.0, 50.0], ["M9", 183.0, 50.0], ["M9", 189.0, 50.0], ["M9", 195.0, 50.0], ["M9", 201.0, 50.0], ["M9", 207.0, 50.0], ["M9", 213.0, 50.0], ["M9", 219.0, 50.0], ["M9", 225.0, 50.0], ["M9", 231.0, 50.0], ["M9", 237.0, 50.0], ["M9", 243.0, 50.0],
  ["M9", 3.0, 100.0], ["M9", 9.0, 100.0], ["M9", 15.0, 100.0], ["M9", 21.0, 100.0], ["M9", 27.0, 100.0], ["M9", 33.0, 100.0], ["M9", 39.0, 100.0], ["M9", 45.0, 100.0], ["M9", 51.0, 100.0], ["M9", 57.0, 100.0], ["M9", 63.0, 100.0], ["M9", 69.0, 100.0], ["M9", 75.0, 100.0], ["M9", 81.0, 100.0], ["M9", 87.0, 100.0], ["M9", 93.0, 100.0], ["M9", 99.0, 100.0], ["M9", 105.0, 100.0], ["M9", 111.0, 100.0], ["M9", 117.0, 100.0], ["M9", 123.0, 100.0], ["M9", 129.0, 100.0], ["M9", 135.0, 100.0], ["M9", 141.0, 100.0], ["M9", 147.0, 100.0], ["M9", 153.0, 100.0], ["M9", 159.0, 100.0], ["M9", 165.0, 100.0], ["M9", 171.0, 100.0], ["M9", 177.0, 100.0], ["M9", 183.0, 100.0], ["M9", 189.0, 100.0], ["M9", 195.0, 100.0], ["M9", 201.0, 100.0], ["M9", 207.0, 100.0], ["M9", 213.0, 100.0], ["M9", 219.0, 100.0], ["M9", 225.0, 100.0], ["M9", 231.0, 100.0], ["M9", 237.0, 100.0], ["M9", 243.0, 100.0],
]

# Placed cells as for evs; the power goal stands in the limits
[[goal]]
figure = "placed_cells"
max = 58000
