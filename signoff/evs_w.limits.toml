# eysturoy-evs: the specification's limits for the derivative evs_w, the A-step
# in a 2:1 outline for the second socket, at 800 MHz
kind = "block"
kit = "asap7"

# planned size 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
size_ratio = 1.0
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power estimates
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.075, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# register port, distant fabric
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# abutting neighbours: ingress south and north, issue north
[[timing.port]]
name = ["net_*", "app_*", "tmr_*", "fbk_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and scan in every mode, and every port in shift
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained rate with every slot busy, idle-flow latency, peak
[[goal]]
figure = "bench_sustained_rate"
min = 3.0

[[goal]]
figure = "bench_idle_issue_cycles"
max = 6

[[goal]]
figure = "bench_peak_issues"
min = 4

# outline: a 2:1 rectangle at 47% starting utilization, no larger than the 5:1 block's
[[goal]]
figure = "die_area_um2"
max = 30909.0

# power in the workload: the 5:1 block's 53.2 mW plus 5%
[[goal]]
figure = "power_mw"
max = 55.9
