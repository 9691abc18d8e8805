# evs scan shift mode, times in ps and loads in fF

# Clocks

# Both clocks shift at 100 MHz from the one tester source, timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode

# Every scan flop takes its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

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

set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" s_axil_*]

# The tester drives every pin through the same strong buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# clk: scan chains and the data ports

set clk_mean [at_mean_arrival clk]
set clk_inputs [get_ports -filter "direction == input" {net_* app_* tmr_* fbk_* scan_in*}]
set clk_outputs [get_ports -filter "direction == output" {net_* app_* tmr_* fbk_* scan_out*}]

set_input_delay {*}$clk_mean -max 4000 $clk_inputs
set_input_delay {*}$clk_mean -min 0 $clk_inputs
set_output_delay {*}$clk_mean -max 4000 $clk_outputs
set_output_delay {*}$clk_mean -min 0 $clk_outputs

# ctl_clk: register port

set ctl_mean [at_mean_arrival ctl_clk]
set register_inputs [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]

set_input_delay {*}$ctl_mean -max 4000 $register_inputs
set_input_delay {*}$ctl_mean -min 0 $register_inputs
set_output_delay {*}$ctl_mean -max 4000 $register_outputs
set_output_delay {*}$ctl_mean -min 0 $register_outputs

# Resets

# Both resets are asynchronous at the pins and enter through two-flop
# synchronizers, so they keep a one-cycle bound to the first stage and no hold
# check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]
