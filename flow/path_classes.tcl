# Worst setup path of each path class at the slow corner, with its logic
# depth, wire length and threshold mix, on a stage's database

if {[info exists ::env(CLASS_TREE_BUILT)] && $::env(CLASS_TREE_BUILT)} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(CLASS_THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(CLASS_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route
    estimate_parasitics -global_routing
  }
  spef { read_spef -corner slow $::env(CLASS_SPEF) }
  default { error "path_classes: unknown CLASS_PARASITICS $::env(CLASS_PARASITICS)" }
}

# Classes

# Each class is named by its start and end registers. The grant loop runs
# from slot state (masks, counts, offer pointers) through the type arbiters
# back into slot state, the head bank select from the head registers to the
# issue stage, the refill return from the backlog's read capture into the
# heads, and the macro read from a macro's outputs. Crossings and ports are
# named by clock and port.
set slot_state {u_slot_ctrl.countdown_q* u_slot_ctrl.valid_q* u_slot_ctrl.count_q* u_slot_ctrl.pointer_q* u_slot_ctrl.g_type_arbiter* u_slot_ctrl.issue_slot* u_slot_ctrl.swapping_q* u_slot_ctrl.draining_q*}
proc register_pins {patterns kind} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {![get_property $cell is_sequential]} continue
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == $kind"] {
        lappend pins $pin
      }
    }
  }
  return $pins
}
proc register_clocks {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[get_property $cell is_sequential]} {
        lappend pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
      }
    }
  }
  return [concat {*}$pins]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set data_ports [get_ports -filter "direction == input" {net_* app_* tmr_* fbk_*}]
set data_outputs [get_ports -filter "direction == output" {net_* app_* tmr_* fbk_*}]

set classes [list \
  "grant loop" [list -from [register_clocks $slot_state] -to [register_pins $slot_state input]] \
  "head bank select" [list -from [register_clocks {g_head_bank*}] -to [register_pins {u_issue.* g_head_bank*issue_field*} input]] \
  "refill return" [list -from [register_clocks {g_backlog_bank*capture_q* g_backlog_bank*return_slot* g_backlog_bank*kind_return_q*}] -to [register_pins {g_head_bank*field_q* u_slot_ctrl.*} input]] \
  "macro read" [list -from $macro_outputs] \
  "clock gate enables" [list -to [get_pins -of_objects [get_cells -quiet -hierarchical *u_icg] -filter "name == ENA"]] \
  "macro write" [list -to $macro_inputs] \
  "ports in" [list -from $data_ports] \
  "ports out" [list -to $data_outputs] \
  "crossing clk to ctl_clk" [list -from [get_clocks clk] -to [get_clocks ctl_clk]] \
  "crossing ctl_clk to clk" [list -from [get_clocks ctl_clk] -to [get_clocks clk]] \
  "counters" [list -to [register_pins {u_counters.*} input]] \
  "swap control" [list -to [register_pins {u_swap.*} input]] \
  "any" {} \
]

# Path figures

# Wire length is the half perimeter of each net's pins on the path, so it
# reads the same before and after routing.
proc net_length {net} {
  set box ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set location [[$iterm getInst] getLocation]
      lassign $location x y
    }
    if {$box eq ""} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found || $box eq ""} continue
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  if {$box eq ""} { return 0.0 }
  lassign $box x0 y0 x1 y1
  expr {double($x1 - $x0 + $y1 - $y0) / $::dbu}
}

proc path_figures {path} {
  set depth 0
  set wire 0.0
  set vt [dict create RVT 0 LVT 0 SLVT 0]
  set seen {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set object [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$object eq "NULL"} continue
    if {[$object isOutputSignal]} {
      set master [[$inst getMaster] getName]
      if {![[$inst getMaster] isBlock] && ![regexp {^(SDF|DFF|ICG|DLL)} $master]} {
        incr depth
        switch -glob -- $master {
          *_ASAP7_75t_SL { dict incr vt SLVT }
          *_ASAP7_75t_L { dict incr vt LVT }
          default { dict incr vt RVT }
        }
      }
      set net [$object getNet]
      if {$net ne "NULL" && [lsearch -exact $seen [$net getName]] < 0} {
        lappend seen [$net getName]
        set wire [expr {$wire + [net_length $net]}]
      }
    }
  }
  list $depth $wire $vt
}

set out [open $::env(CLASS_OUT) w]
puts $out [format "%-26s %9s %6s %8s %-18s %s" class "slack ps" depth "wire um" "RVT/LVT/SLVT" "start -> end"]
foreach {name options} $classes {
  set paths [find_timing_paths -path_delay max -scene slow -group_path_count 1 -sort_by_slack {*}$options]
  if {![llength $paths]} {
    puts $out [format "%-26s %9s" $name "no path"]
    continue
  }
  set path [lindex $paths 0]
  lassign [path_figures $path] depth wire vt
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-26s %9.1f %6d %8.1f %-18s %s -> %s" $name $slack $depth $wire \
    "[dict get $vt RVT]/[dict get $vt LVT]/[dict get $vt SLVT]" $start $end]
}

# Failing endpoints by register group
set counts [dict create]
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set end [get_full_name [get_property $path endpoint]]
  set parts [split [regsub -all {\[[0-9]+\]|\$.*|/.*} $end {}] .]
  set key [expr {[llength $parts] > 1 ? "[lindex $parts 0].[lindex $parts end]" : [lindex $parts 0]}]
  dict incr counts $key
}
puts $out ""
puts $out "failing endpoints by register group"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $out [format "  %6d  %s" $count $key]
}
close $out
