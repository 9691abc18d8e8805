# Worst setup path of each path class at the slow corner, with its logic
# depth, wire length and threshold mix, on a stage's database

if {[info exists ::env(CLASS_TREE_BUILT)] && $::env(CLASS_TREE_BUILT)} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(CLASS_THREADS)
file delete $::env(CLASS_OUT)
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

# A pattern that matches nothing would leave its class short or empty without
# a word, so the report stops instead.
proc matched {what objects} {
  if {![llength $objects]} {
    error "path_classes: $what matches nothing"
  }
  return $objects
}
proc registers {pattern} {
  set cells {}
  foreach cell [get_cells -quiet $pattern] {
    if {[get_property $cell is_sequential]} {
      lappend cells $cell
    }
  }
  matched "register pattern $pattern" $cells
}
proc register_pins {patterns kind} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [registers $pattern] {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == $kind"]
    }
  }
  return $pins
}
proc register_clocks {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [registers $pattern] {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
    }
  }
  return $pins
}
proc data_ports {patterns kind} {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[matched "$kind port pattern $pattern" [get_ports -quiet -filter "direction == $kind" $pattern]]
  }
  return $ports
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
matched macros $macros
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set gate_enables [matched "clock gate pattern *u_icg" [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_icg] -filter "name == ENA"]]
set port_patterns {net_* app_* tmr_* fbk_*}
set clk [matched "clock clk" [get_clocks -quiet clk]]
set ctl_clk [matched "clock ctl_clk" [get_clocks -quiet ctl_clk]]

set classes [list \
  "grant loop" [list -from [register_clocks $slot_state] -to [register_pins $slot_state input]] \
  "head bank select" [list -from [register_clocks {g_head_bank*}] -to [register_pins {u_issue.* g_head_bank*issue_field*} input]] \
  "refill return" [list -from [register_clocks {g_backlog_bank*capture_q* g_backlog_bank*return_slot* g_backlog_bank*kind_return_q*}] -to [register_pins {g_head_bank*field_q* u_slot_ctrl.*} input]] \
  "macro read" [list -from $macro_outputs] \
  "clock gate enables" [list -to $gate_enables] \
  "macro write" [list -to $macro_inputs] \
  "ports in" [list -from [data_ports $port_patterns input]] \
  "ports out" [list -to [data_ports $port_patterns output]] \
  "crossing clk to ctl_clk" [list -from $clk -to $ctl_clk] \
  "crossing ctl_clk to clk" [list -from $ctl_clk -to $clk] \
  "counters" [list -to [register_pins {u_counters.*} input]] \
  "swap control" [list -to [register_pins {u_swap.*} input]] \
]

# Class membership

# A path can belong to several classes, such as a port input that ends at a
# clock gate enable. A path starts at a register, macro or port, which is
# keyed by its instance or port name, and ends at a pin or port, keyed by its
# full name. A clock stands for every path that it launches or captures.
proc object_keys {objects side} {
  set keys [dict create]
  foreach object $objects {
    switch [sta::object_type $object] {
      Clock { dict set keys "clock [get_name $object]" 1 }
      Pin {
        set name [get_full_name $object]
        if {$side eq "-from"} {
          set name [regsub {/[^/]*$} $name {}]
        }
        dict set keys $name 1
      }
      default { dict set keys [get_full_name $object] 1 }
    }
  }
  return $keys
}
set members [dict create]
foreach {name options} $classes {
  set sides [dict create -from {} -to {}]
  foreach {side objects} $options {
    dict set sides $side [object_keys $objects $side]
  }
  dict set members $name $sides
}

proc side_matches {keys name clock} {
  expr {![dict size $keys] || [dict exists $keys $name] || [dict exists $keys "clock $clock"]}
}
proc path_classes {path} {
  set start [regsub {/[^/]*$} [get_full_name [get_property $path startpoint]] {}]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set found {}
  dict for {name sides} $::members {
    if {[side_matches [dict get $sides -from] $start $start_clock]
        && [side_matches [dict get $sides -to] $end $end_clock]} {
      lappend found $name
    }
  }
  return $found
}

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

# A path object lasts only until the next search, so its figures are taken
# at once.
proc path_record {path} {
  lassign [path_figures $path] depth wire vt
  list [get_property $path slack] $depth $wire "[dict get $vt RVT]/[dict get $vt LVT]/[dict get $vt SLVT]" \
    "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# Worst paths of each class

# The search keeps the worst few paths of every end. A class's own path may
# sit behind shared ones at an end whose list is full, so where such an end
# could hide a worse own path the search is repeated deeper.
proc own_worst {name options} {
  foreach per_end {10 100 1000} {
    set paths [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 \
      -endpoint_path_count $per_end -unique_paths_to_endpoint -sort_by_slack {*}$options]
    if {![llength $paths]} {
      error "path_classes: class $name has no timed path"
    }
    set own {}
    set listed [dict create]
    set last [dict create]
    set owned [dict create]
    foreach path $paths {
      set end [get_full_name [get_property $path endpoint]]
      dict incr listed $end
      dict set last $end [get_property $path slack]
      set in [path_classes $path]
      if {$name ni $in} {
        error "path_classes: class $name finds a path outside its keys, [get_full_name [get_property $path startpoint]] -> $end"
      }
      if {$in eq [list $name]} {
        dict set owned $end 1
        if {$own eq ""} {
          set own $path
        }
      }
    }
    set hidden ""
    dict for {end count} $listed {
      if {$count < $per_end || [dict exists $owned $end]} continue
      set bound [dict get $last $end]
      if {$hidden eq "" || $bound < $hidden} {
        set hidden $bound
      }
    }
    if {$hidden eq "" || ($own ne "" && [get_property $own slack] <= $hidden)} {
      set worst [lindex $paths 0]
      return [list [path_record $worst] [path_classes $worst] [expr {$own eq "" ? "" : [path_record $own]}]]
    }
  }
  error "path_classes: class $name may hide its own worst path behind $per_end shared paths at one end"
}

set rows {}
foreach {name options} $classes {
  lassign [own_worst $name $options] worst in own
  if {$own ne ""} {
    lappend rows $name $own
  } else {
    lappend rows $name "no path of its own"
  }
  set shared [lsearch -all -inline -not -exact $in $name]
  if {[llength $shared]} {
    lappend rows "  shared with [join $shared {, }]" $worst
  }
}
set worst [lindex [find_timing_paths -path_delay max -scene slow -group_path_count 1 -sort_by_slack] 0]
set in [path_classes $worst]
lappend rows any [path_record $worst] "  in [expr {[llength $in] ? [join $in {, }] : {no class}}]" {}

set width 26
foreach {label record} $rows {
  set width [expr {max($width, [string length $label])}]
}
set out [open $::env(CLASS_OUT) w]
puts $out [format "%-*s %9s %6s %8s %-18s %s" $width class "slack ps" depth "wire um" "RVT/LVT/SLVT" "start -> end"]
foreach {label record} $rows {
  if {[string is double -strict [lindex $record 0]]} {
    puts $out [format "%-*s %9.1f %6d %8.1f %-18s %s" $width $label {*}$record]
  } else {
    puts $out [string trimright [format "%-*s %s" $width $label $record]]
  }
}
puts $out ""
puts $out "A class line gives the worst path that belongs to that class alone. A line"
puts $out "\"shared with\" under it gives the class's worst path where that path also"
puts $out "belongs to the classes it names."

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
