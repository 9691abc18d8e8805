# Stage reports: timing, area, cells by threshold, spares, congestion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(FLOW_OUT)

estimate_parasitics -placement

# Timing

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]

# Cells

set counts [dict create cells 0 flops 0 taps 0 spares 0 RVT 0 LVT 0 SLVT 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 spares 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spares
      dict set areas spares [expr {[dict get $areas spares] + $area}]
    }
    if {[regexp {^(SDF|DFF)} $name]} {
      dict incr counts flops
    }
    switch -glob -- $name {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      default { dict incr counts RVT }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

# Spare reach

# Each kind of spare must be within 20 um of every core point, points over
# the macros too; the farthest point on a 1 um grid is reported.
set gate_points {}
set flop_points {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[string match *_flop_* [$inst getName]]} {
    lappend flop_points $point
  } elseif {[string match *_gate_* [$inst getName]]} {
    lappend gate_points $point
  }
}
proc farthest {points width height} {
  set worst 0.0
  for {set x 0.0} {$x <= $width} {set x [expr {$x + 1.0}]} {
    for {set y 0.0} {$y <= $height} {set y [expr {$y + 1.0}]} {
      set near 1e9
      foreach point $points {
        lassign $point px py
        if {abs($py - $y) > 30.0} continue
        set near [expr {min($near, hypot($px - $x, $py - $y))}]
      }
      set worst [expr {max($worst, $near)}]
    }
  }
  return $worst
}
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set gate_reach [farthest $gate_points $width $height]
set flop_reach [farthest $flop_points $width $height]

# Summary

set summary [open $out/summary.rpt w]
foreach {label value} [list \
  "setup WNS (ps)" [format %.1f $setup_wns] \
  "setup TNS (ps)" [format %.1f $setup_tns] \
  "hold WNS (ps)" [format %.1f $hold_wns] \
  "cells" [dict get $counts cells] \
  "flops" [dict get $counts flops] \
  "taps" [dict get $counts taps] \
  "cell area (um2)" [format %.1f [dict get $areas cells]] \
  "macro area (um2)" [format %.1f [dict get $areas macros]] \
  "core area (um2)" [format %.1f $core_area] \
  "utilization (%)" [format %.1f [expr {100.0 * $used / $core_area}]] \
  "SLVT share (%)" [format %.1f [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]] \
  "LVT share (%)" [format %.1f [expr {100.0 * [dict get $counts LVT] / [dict get $counts cells]}]] \
  "spare cells" [dict get $counts spares] \
  "spare area share (%)" [format %.2f [expr {100.0 * [dict get $areas spares] / [dict get $areas cells]}]] \
  "spare gate reach (um)" [format %.1f $gate_reach] \
  "spare flop reach (um)" [format %.1f $flop_reach] \
] {
  puts $summary [format "%-24s %s" $label $value]
}
close $summary

flow_hook reports

# Supply

# The drop is an estimate at the default activity, with the chip grid feeding
# every M9 strap; sign-off takes the workload's activity.
analyze_power_grid -net VDD -corner slow -source_type STRAPS -voltage_file $out/VDD.voltage.csv
analyze_power_grid -net VSS -corner slow -source_type STRAPS -voltage_file $out/VSS.voltage.csv

# Congestion

# A global route of the placement gives the congestion estimate in the log;
# it is not saved with the database.
puts [exec cat $out/summary.rpt]
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
