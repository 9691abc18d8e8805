# eysturoy-evs: the specification's limits for the fast grade evs_f, the A-step's
# function at 900 MHz in the same outline, pins and power envelope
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

# macro power estimates: the 800 MHz figures (3 mW per 256x64 macro, 2 mW for
# the two-port) scaled by 900/800
[power]
macro_mw.fakeram_256x64 = 3.375
macro_mw.fakeregfile_64x64 = 2.25

# clocks by mode: clk at 900 MHz, ctl_clk divided by two from it
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.075, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# register port, distant fabric: the wire delay does not shrink with the clock
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# abutting neighbours on the same clk: the 800 MHz budgets at the same share of
# the cycle (input 40%, output 44.8%)
[[timing.port]]
name = ["net_*", "app_*", "tmr_*", "fbk_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.498]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and scan in every mode, and every port in shift
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained rate with every slot busy, idle-flow latency, peak (in cycles)
[[goal]]
figure = "bench_sustained_rate"
min = 3.0

[[goal]]
figure = "bench_idle_issue_cycles"
max = 6

[[goal]]
figure = "bench_peak_issues"
min = 4

# the same outline as the 800 MHz block: 78.624 x 393.120 um
[[goal]]
figure = "die_area_um2"
max = 30909.0

# the power envelope of the 800 MHz block's recovery target, in the workload
[[goal]]
figure = "power_mw"
max = 62.0
