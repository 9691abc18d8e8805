# Clock tree reports: insertion along the strip, skew, port registers, and
# timing of both modes at both corners

set out $::env(FLOW_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Insertion along the strip

# Late arrival at the slow corner and early arrival at the fast corner, at
# every register clock pin, in eight bands of the strip's height.
set band_height [expr {double([[$block getCoreArea] dy]) / $dbu / 8.0}]
set tree [open $out/insertion.rpt w]
puts $tree [format "%-8s %-10s %8s %8s %8s %8s %8s" clock band registers "slow min" "slow max" "fast min" "fast max"]
set insertion {}
foreach clock {clk ctl_clk} {
  set bands {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set y [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
    set band [expr {min(7, int($y / $band_height))}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict lappend bands $band [list $late $early]
    dict lappend insertion $clock $late
  }
  foreach band [lsort -integer [dict keys $bands]] {
    set lates [lmap pair [dict get $bands $band] { lindex $pair 0 }]
    set earlies [lmap pair [dict get $bands $band] { lindex $pair 1 }]
    puts $tree [format "%-8s %3.0f-%3.0f um %8d %8.1f %8.1f %8.1f %8.1f" $clock \
      [expr {$band * $band_height}] [expr {($band + 1) * $band_height}] [llength $lates] \
      [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
      [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$earlies]]
  }
}

# Port registers

# Every data input is registered at the port and every output comes from a
# register, so the port registers are found through the port buffers alone.
# Their late arrival at the slow corner is held against their clock's mean.
proc port_registers {port} {
  set block [ord::get_db_block]
  set input [expr {[[$block findBTerm $port] getIoType] eq "INPUT"}]
  set frontier [list [[$block findBTerm $port] getNet]]
  set found {}
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {$input != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && (!$input || [[$iterm getMTerm] getName] eq "D")} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] != $input && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

puts $tree ""
puts $tree [format "%-8s %-8s %8s %10s %10s" clock side registers "mean" "worst off"]
set port_offset 0.0
foreach clock {clk ctl_clk} {
  set values [dict get $insertion $clock]
  dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set offsets {}
foreach port [get_ports -filter "direction != inout" {net_* app_* tmr_* fbk_* s_axil_*}] {
  set side [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}]
  foreach inst [port_registers [get_full_name $port]] {
    set clock_pin [get_pins [$inst getName]/CLK]
    set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
    set offset [expr {abs([get_property $clock_pin arrival_max_rise] - [dict get $means $clock])}]
    dict lappend offsets "$clock $side" $offset
  }
}
dict for {key values} $offsets {
  lassign $key clock side
  set worst [tcl::mathfunc::max {*}$values]
  set port_offset [expr {max($port_offset, $worst)}]
  puts $tree [format "%-8s %-8s %8d %10.1f %10.1f" $clock $side [llength $values] [dict get $means $clock] $worst]
}
close $tree

report_clock_skew -digits 1 > $out/skew.rpt
report_clock_skew -hold -digits 1 >> $out/skew.rpt

# Timing by scene

set summary [open $out/summary.rpt w]
foreach scene {slow fast shift_slow shift_fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $scene -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/${scene}_$side.rpt
  }
}
foreach scene {slow fast shift_slow shift_fast} {
  puts $summary [format "%-28s setup WNS %.1f, TNS %.1f, hold WNS %.1f, TNS %.1f" "$scene (ps)" \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
foreach clock {clk ctl_clk} {
  set values [dict get $insertion $clock]
  puts $summary [format "%-28s %.1f to %.1f, mean %.1f" "$clock insertion, slow (ps)" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $means $clock]]
}
puts $summary [format "%-28s %.1f" "port registers off mean (ps)" $port_offset]
close $summary

report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
puts [exec cat $out/insertion.rpt]
