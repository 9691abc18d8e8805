# Clock tree skew and insertion delay per clock and corner, on the routed design

# Budgets in ps. Skew is held to 5% of the clk period for both clocks, because
# ctl_clk registers trade data with clk registers in one clk period. The two
# trees share no cell, so a crossing path takes the 5% derate on both whole
# trees, 10% of the insertion delay: half the period keeps that within the
# same 5%. CLOCK_PERIOD_PS and CLOCK_SKEW_PS give a grade's figures; the 900
# MHz grade takes 55 ps, 5% of its period rounded down.
set period [expr {[info exists ::env(CLOCK_PERIOD_PS)] ? $::env(CLOCK_PERIOD_PS) : 1250.0}]
set skew_budget [expr {[info exists ::env(CLOCK_SKEW_PS)] ? $::env(CLOCK_SKEW_PS) : 0.05 * $period}]
set insertion_budget [expr {0.5 * $period}]

# Release 1.1 holds the clk tree at the slow corner to 380 ps, where the
# release 1.0 tree reached 468 ps. The 900 MHz grade keeps the same target.
set insertion_targets {clk,slow 380.0}

set failed 0

proc item {name passed figure} {
  puts [format "clock: %-36s %-64s %s" $name $figure [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    incr ::failed
  }
}

# Inputs

foreach name {CLOCK_DEF CLOCK_SPEF_SLOW CLOCK_SPEF_FAST} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    item inputs 0 "missing $name [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
    puts "clock: FAIL ($failed failed)"
    exit 1
  }
}

source [file join [file dirname [info script]] .. flow kit.tcl]
read_kit_lef
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  read_kit_liberty $tag $corner
}

read_def $::env(CLOCK_DEF)
read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
read_spef -corner fast $::env(CLOCK_SPEF_FAST)

# Clocks

# Only the trees are measured, so the clocks are made here without the
# functional SDC and its derates: the figures are nominal at each corner.
create_clock -name clk -period $period [get_ports clk]
create_clock -name ctl_clk -period [expr {2 * $period}] [get_ports ctl_clk]
set_propagated_clock [all_clocks]

# Latency at every sink

set rows {}
foreach clock {clk ctl_clk} {
  set sinks [llength [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]]
  foreach corner {slow fast} {
    with_output_to_variable text [list report_clock_latency -clocks $clock -scenes $corner -digits 1]
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n\s*([-\d.]+)\s+skew} $text -> low high skew]} {
      item "$clock $corner" 0 "no latency in the report of $sinks sinks"
      continue
    }
    lappend rows [list $clock $corner $sinks $low $high $skew]
    set built [expr {$sinks > 0 && $high > 0.0}]
    item "$clock $corner skew" [expr {$built && $skew <= $skew_budget}] \
      "[format %.1f $skew] ps over $sinks sinks, budget [format %.1f $skew_budget]"
    item "$clock $corner insertion" [expr {$built && $high <= $insertion_budget}] \
      "[format %.1f $high] ps (shortest [format %.1f $low]), budget [format %.0f $insertion_budget]"
    if {[dict exists $insertion_targets $clock,$corner]} {
      set target [dict get $insertion_targets $clock,$corner]
      item "$clock $corner insertion target" [expr {$built && $high <= $target}] \
        "[format %.1f $high] ps, release target [format %.0f $target]"
    }
  }
}

# Table

set lines [list [format "%-8s %-6s %6s %10s %10s %8s" clock corner sinks "min ps" "max ps" "skew ps"]]
foreach row $rows {
  lappend lines [format "%-8s %-6s %6d %10.1f %10.1f %8.1f" {*}$row]
}
puts [join $lines \n]
if {[info exists ::env(CLOCK_TABLE)]} {
  set handle [open $::env(CLOCK_TABLE) w]
  puts $handle [join $lines \n]
  close $handle
}

puts "clock: [expr {$failed ? {FAIL} : {PASS}}] ($failed failed)"
exit [expr {$failed ? 1 : 0}]
