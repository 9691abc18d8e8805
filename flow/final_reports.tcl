# Final reports on extracted parasitics: timing and clocks of both modes,
# cells, area and the supply drop

set out $::env(FLOW_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join $flow_dir clock_reports.tcl]

# Cells and area

set counts [dict create cells 0 fill 0 taps 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match FILLER* [$master getName]]} {
    dict incr counts fill
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr counts SLVT
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $out/summary.rpt a]
foreach {label value} [list \
  "cells" [dict get $counts cells] \
  "fill cells" [dict get $counts fill] \
  "taps" [dict get $counts taps] \
  "cell area (um2)" [format %.1f $cell_area] \
  "utilization (%)" [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
  "SLVT share (%)" [format %.1f [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]] \
] {
  puts $summary [format "%-28s %s" $label $value]
}
close $summary

# Skew between the clock pins

# The chip may deliver ctl_clk a little early or late against clk. A later
# ctl_clk edge gives the clk to ctl_clk paths more setup and less hold, and
# the ctl_clk to clk paths the reverse, so the worst slacks of the crossings
# bound the skew that the block tolerates each way.
proc crossing_slack {from to side scene} {
  set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -scene $scene -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e30
  }
  get_property $path slack
}
set late_limit 1e30
set early_limit 1e30
foreach {scene} {slow fast} {
  set late_limit [expr {min($late_limit, [crossing_slack clk ctl_clk min $scene], [crossing_slack ctl_clk clk max $scene])}]
  set early_limit [expr {min($early_limit, [crossing_slack clk ctl_clk max $scene], [crossing_slack ctl_clk clk min $scene])}]
}
set summary [open $out/summary.rpt a]
puts $summary [format "%-28s %.1f" "ctl_clk pin late by (ps)" $late_limit]
puts $summary [format "%-28s %.1f" "ctl_clk pin early by (ps)" $early_limit]
close $summary

# Supply

# An estimate at the default activity with the chip grid feeding every M9
# strap; sign-off takes the workload's activity and its own sources.
analyze_power_grid -net VDD -corner slow -source_type STRAPS
analyze_power_grid -net VSS -corner slow -source_type STRAPS

puts [exec cat $out/summary.rpt]
