# Registers of each clk clock gate, and of the clock pin itself, with their
# spread and the tree cells between the gate and them

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(BREAKDOWN_THREADS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(CLOCK_GROUPS_OUT)

proc kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(BUF|INV)} $name]} {
    return buffer
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    return register
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Walk below one gate

# Buffers below a gate belong to it down to the registers or to the next
# gate. A leaf buffer drives at least one register, and the level of a
# register counts the buffers above it within the walk.
proc walk {net} {
  set registers {}
  set cells {}
  set leaves 0
  set on_gate 0
  set deepest 0
  set gates {}
  set level 0
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set drives_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        switch [kind $inst] {
          register {
            lappend registers $inst
            set drives_register 1
            set deepest $level
            if {$level == 0} {
              incr on_gate
            }
          }
          buffer {
            lappend cells [[$inst getMaster] getName]
            set below [output_net $inst]
            if {$below ne ""} {
              lappend next $below
            }
          }
          gate {
            lappend gates [list $inst $level]
          }
        }
      }
      if {$level > 0 && $drives_register} {
        incr leaves
      }
    }
    set frontier $next
    incr level
  }
  dict create registers $registers cells $cells leaves $leaves on_gate $on_gate deepest $deepest gates $gates
}

# Groups

set clock_net [[$block findBTerm clk] getNet]
set pending [list [list clk $clock_net "" 0]]
set rows {}
set members {}
set cells {}
while {[llength $pending]} {
  lassign [lindex $pending 0] name net gate above
  set pending [lrange $pending 1 end]
  set found [walk $net]
  foreach entry [dict get $found gates] {
    lassign $entry below level
    set gate_net [output_net $below]
    if {$gate_net ne ""} {
      lappend pending [list [$below getName] $gate_net $below [expr {$above + $level}]]
    }
  }
  foreach cell [dict get $found cells] {
    dict incr cells $cell
  }
  set registers [dict get $found registers]
  if {![llength $registers]} continue

  set xs {}
  set ys {}
  foreach register $registers {
    lassign [centre $register] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set offset 0.0
  if {$gate ne ""} {
    lassign [centre $gate] gx gy
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set offset [expr {abs($gx - $cx) + abs($gy - $cy)}]
  }

  # The group is the gate's instance path without indices and without the
  # wrapper's own two levels, so that all gates of one kind add up.
  set group clk
  if {$gate ne ""} {
    set group [join [lrange [split [regsub -all {\\?\[[0-9]+\\?\]} $name {}] .] 0 end-2] .]
    if {$group eq ""} {
      set group [join [lrange [split $name .] 0 end-1] .]
    }
  }
  lappend rows [list $name $group [llength $registers] $span_x $span_y $offset \
    [llength [dict get $found cells]] [dict get $found leaves] [dict get $found on_gate] [expr {$above + [dict get $found deepest]}]]
  lappend members [list $gate $registers]
}
if {![llength $rows]} {
  error "clock groups: no register found below the clk pin"
}

# Gate lead

# How much earlier each gate is clocked than the mean of its registers, late
# arrival at the slow corner on placement parasitics. Before the tree there
# is nothing to measure.
set leads {}
if {[dict size $cells]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
foreach entry $members {
  lassign $entry gate registers
  if {$gate eq "" || ![dict size $cells]} {
    lappend leads 0.0
    continue
  }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]}]
  }
  lappend leads [expr {$sum / [llength $registers] - [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]}]
}

set table [open $out/clock_groups.tsv w]
puts $table "gate\tgroup\tregisters\tspan_x_um\tspan_y_um\tgate_offset_um\tbuffers\tleaf_buffers\tregisters_on_gate\tdeepest_level\tgate_lead_ps"
foreach row $rows lead $leads {
  lassign $row name group registers span_x span_y offset buffers leaves on_gate deepest
  puts $table [join [list [string map {\\ {}} $name] $group $registers [format %.1f $span_x] [format %.1f $span_y] \
    [format %.1f $offset] $buffers $leaves $on_gate $deepest [format %.1f $lead]] \t]
}
close $table

# Summary by group

# Groups wider than 40 um, two of the tree's clusters, are counted apart. A
# gate drives its group straight when every register of the group hangs on
# the gate's own net.
set sums {}
foreach row $rows lead $leads {
  lassign $row name group registers span_x span_y offset buffers leaves on_gate deepest
  set span [expr {max($span_x, $span_y)}]
  set values [list gates 1 registers $registers span $span offset $offset lead $lead wide [expr {$span > 40.0}] \
    buffers $buffers leaves $leaves below_leaves [expr {$registers - $on_gate}] \
    straight [expr {$name ne "clk" && $on_gate == $registers}]]
  foreach {key value} $values {
    dict set sums $group $key [expr {[dict exists $sums $group $key] ? [dict get $sums $group $key] + $value : $value}]
  }
}

set report [open $out/clock_groups.rpt w]
puts $report [format "%-40s %5s %9s %8s %5s %9s %7s %7s %6s %8s %8s" group gates registers "span um" ">40" \
  "offset um" "lead ps" buffers leaves "per leaf" straight]
set total_buffers 0
set total_leaves 0
dict for {group sum} $sums {
  dict with sum {
    puts $report [format "%-40s %5d %9d %8.1f %5d %9.1f %7.1f %7d %6d %8.1f %8d" $group $gates $registers \
      [expr {$span / $gates}] $wide [expr {$offset / $gates}] [expr {$lead / $gates}] $buffers $leaves \
      [expr {$leaves ? double($below_leaves) / $leaves : 0.0}] $straight]
    incr total_buffers $buffers
    incr total_leaves $leaves
  }
}
puts $report ""
puts $report "clk tree: $total_buffers buffers, $total_leaves leaf buffers, at most [tcl::mathfunc::max {*}[lmap row $rows { lindex $row end }]] buffers above a register"
dict for {cell count} $cells {
  puts $report [format "  %-24s %5d" $cell $count]
}
close $report
puts [exec cat $out/clock_groups.rpt]
