# evs functional mode, times in ps and loads in fF

# Clocks

# Both clocks come from one source in the chip's clock controller (ctl_clk is
# divided from it), so they are timed together and get no clock groups.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ctl_clk -period 2500 [get_ports ctl_clk]

set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty 75 [get_clocks ctl_clk]

# The two trees share no cell, so crossings get no common-path credit and take
# the ctl_clk uncertainty in both directions.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ctl_clk] 75
set_clock_uncertainty -from [get_clocks ctl_clk] -to [get_clocks clk] 75

# Test mode

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs and their setup and
# hold checks take 10% (*eysturoy-evs specification*, section "Timing budget").
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Boundary

set data_inputs [get_ports -filter "direction == input" {net_* app_* tmr_* fbk_* s_axil_*}]
set data_outputs [get_ports -filter "direction == output" {net_* app_* tmr_* fbk_* s_axil_*}]
set control_inputs [get_ports {clk ctl_clk rst_n ctl_rst_n scan_en scan_in*}]

set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" s_axil_*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $control_inputs

source /opt/signoff/sdc.tcl

# clk: ingress west (network, application, timer) and east (feedback), issue east

set clk_mean [at_mean_arrival clk]
set ingress_inputs [get_ports -filter "direction == input" {net_* app_* tmr_* fbk_*}]
set ingress_outputs [get_ports -filter "direction == output" {net_* app_* tmr_* fbk_*}]

set_input_delay {*}$clk_mean -max 500 $ingress_inputs
set_input_delay {*}$clk_mean -min 0 $ingress_inputs
set_output_delay {*}$clk_mean -max 560 $ingress_outputs
set_output_delay {*}$clk_mean -min 0 $ingress_outputs

# ctl_clk: register port toward the distant fabric

set ctl_mean [at_mean_arrival ctl_clk]
set register_inputs [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]

set_input_delay {*}$ctl_mean -max 1250 $register_inputs
set_input_delay {*}$ctl_mean -min 0 $register_inputs
set_output_delay {*}$ctl_mean -max 1250 $register_outputs
set_output_delay {*}$ctl_mean -min 0 $register_outputs

# Scan ports

# Scan inputs and outputs are idle in functional operation. They get the clk
# budget of the abutting edge so that no port is left unconstrained.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay {*}$clk_mean -max 500 $scan_inputs
set_input_delay {*}$clk_mean -min 0 $scan_inputs
set_output_delay {*}$clk_mean -max 560 $scan_outputs
set_output_delay {*}$clk_mean -min 0 $scan_outputs

# Resets

# Both resets are asynchronous at the pins and enter through two-flop
# synchronizers, so they keep a one-cycle bound to the first stage and no hold
# check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]
