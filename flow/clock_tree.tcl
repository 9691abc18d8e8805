# Clock tree structure, with both clocks entering at the south edge of the
# 5:1 strip or the west edge of the 2:1 outline

# clk

# The clk tree runs a spine from the south pin to the middle of the strip and
# splits there, so that both ends are the same distance from the split. The
# spine's buffers stand a quarter of the strip apart, so that the far end is
# four of them from the pin. At an eighth the builder put eight or nine weak
# repeaters on that way, and the count stepped with the placement (run 18 had
# one level more than run 17). A leaf cluster spans at most 20 um, about a
# quarter of the logic's width, so that no leaf wire crosses the central band.
# In the 2:1 outline the spine runs along the width.
set spine_step [expr {round(max($core_height, $core_width) / 4.0)}]

# The tree is built of BUFx8 and larger. With BUFx4 in the list the builder
# drove 80 um spine segments with it at 50 ps a stage, and its leaves took
# about 15 registers each; without it run 21's placement needs 616 leaf
# buffers instead of 919, and its latency fell from 393-413 ps to 336-355 ps.
set_cts_config -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# The hook gives the tool's own bounds on skew and register clock slew.
set ::cts_options {}
flow_hook clock_tree
clock_tree_synthesis -distance_between_buffers $spine_step -sink_clustering_max_diameter 20 {*}$::cts_options

# ctl_clk

# The ctl_clk registers stand at the south end, so their own tree is short.
# The two clocks are timed as one source, and a ctl_clk tree that ends 270 ps
# before the clk tree asks for that much hold delay on every crossing. A chain
# of buffers at the ctl_clk pin matches the two insertion delays at the slow
# corner, to within half a buffer.
proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

estimate_parasitics -placement
set clk_latency [mean_latency clk]
set ctl_latency [mean_latency ctl_clk]
# The chain starts 1 um inside the pin's edge and goes inward.
set ctl_pin_box [[lindex [[$block findBTerm ctl_clk] getBPins] 0] getBBox]
if {[$ctl_pin_box xMin] == [[$block getDieArea] xMin]} {
  set chain_x 1.0
  set chain_y [expr {([$ctl_pin_box yMin] + [$ctl_pin_box yMax]) / 2.0 / $dbu}]
  set inward {0.54 0.0}
} else {
  set chain_x [expr {([$ctl_pin_box xMin] + [$ctl_pin_box xMax]) / 2.0 / $dbu}]
  set chain_y 1.0
  set inward {0.0 0.54}
}
set chain 0
set step 0.0
while {$clk_latency - $ctl_latency > $step / 2.0 && $chain < 24} {
  set before $ctl_latency
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net ctl_clk -location [list $chain_x $chain_y] \
    -buffer_name ctl_clk_match_$chain -net_name ctl_clk_match_$chain
  incr chain
  set chain_x [expr {$chain_x + [lindex $inward 0]}]
  set chain_y [expr {$chain_y + [lindex $inward 1]}]
  estimate_parasitics -placement
  set ctl_latency [mean_latency ctl_clk]
  set step [expr {$ctl_latency - $before}]
}
puts "cts: mean insertion at the slow corner, clk [format %.1f $clk_latency] ps, ctl_clk [format %.1f $ctl_latency] ps after $chain matching buffers"
