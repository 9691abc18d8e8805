# Pins by side: west ingress at the mid-height gap, east ingress and issue at
# mid-height, register port, clocks, resets and scan along the south edge

set logic_west [expr {$ram_width + 2.0}]

set_io_pin_constraint -region left:[expr {$gap_low + 1.0}]-[expr {$pins_high - 1.0}] \
  -pin_names [get_ports {net_in_* app_in_* tmr_in_*}]
set_io_pin_constraint -region right:[expr {$middle - 40.0}]-[expr {$middle + 40.0}] \
  -pin_names [get_ports {fbk_in_* net_out_* app_out_* tmr_out_* fbk_out_*}]

# Both clocks enter side by side at the middle of the logic's south edge.
set clock_x [expr {($logic_west + $width) / 2.0}]
set_io_pin_constraint -region bottom:[expr {$clock_x - 1.0}]-[expr {$clock_x + 1.0}] \
  -pin_names [get_ports {clk ctl_clk}]
set_io_pin_constraint -region bottom:$logic_west-[expr {$width - 1.0}] \
  -pin_names [get_ports {s_axil_* rst_n ctl_rst_n scan_en}]

# Scan pins go in pairs, chain 0 westmost, so that each chain's lane of flops
# can start and end at its own pair.
set pair_width [expr {($width - 1.0 - $logic_west) / 16.0}]
for {set i 0} {$i < 16} {incr i} {
  set west [expr {$logic_west + $i * $pair_width}]
  set_io_pin_constraint -region bottom:$west-[expr {$west + $pair_width}] \
    -pin_names [get_ports "scan_in\\\[$i\\\] scan_out\\\[$i\\\]"]
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0
