# Setup and hold checks at the SRAM macros' inputs, under one SDC at one corner
#
# The macros have a typical view only, and sign-off derates them by 10%: their
# arcs and their setup and hold checks, so that a 50 ps check in the view is
# timed as 55 ps (*eysturoy-evs specification*, section "Timing budget"). For one
# data input of each macro kind, this session reports the path into the pin
# with the SDC's derates and again with every derate removed, and each check
# must be 1.10 times the view's. Each SDC and corner takes a session of its own.
#
# MACRO_NETLIST  netlist of the level
# MACRO_SDC      the SDC of a mode that clocks the macros
# MACRO_CORNER   slow or fast
# MACRO_REPORT   file that receives the two reports of each pin

set factor 1.10
set failed 0
set label "macros [file rootname [file tail [expr {[info exists ::env(MACRO_SDC)] ? $::env(MACRO_SDC) : {}}]]]"

proc item {name passed figure} {
  puts [format "%s: %-44s %-52s %s" $::label $name $figure [expr {$passed ? "PASS" : "FAIL"}]]
  if {!$passed} {
    incr ::failed
  }
}

proc finish {} {
  puts [format "%s: %s" $::label [expr {$::failed ? "FAIL ($::failed failed)" : "PASS"}]]
  exit [expr {$::failed ? 1 : 0}]
}

foreach name {MACRO_NETLIST MACRO_SDC MACRO_REPORT} {
  if {![info exists ::env($name)] || ($name ne "MACRO_REPORT" && ![file isfile $::env($name)])} {
    item inputs 0 "missing $name"
    finish
  }
}
set corner [expr {[info exists ::env(MACRO_CORNER)] ? $::env(MACRO_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  item inputs 0 "corner '$corner' is neither slow nor fast"
  finish
}
set label "$label $corner"

source [file join [file dirname [info script]] .. flow kit.tcl]
read_kit_lef
read_kit_liberty [dict get {slow SS fast FF} $corner]
read_verilog $::env(MACRO_NETLIST)
link_design evs
read_sdc $::env(MACRO_SDC)

# Of each macro kind, the first instance by name and, of its inputs, the
# first that the mode times: the enable where it is timed.
set pins {fakeram_256x64 ce_in fakeregfile_64x64 wen_in}

# The library check of the one path into PIN (setup for max, hold for min),
# as the report gives it, in ps; "" where the report has none.
proc library_check {pin side text_var} {
  upvar $text_var text
  set kind [dict get {max setup min hold} $side]
  with_output_to_variable text [list report_checks -path_delay $side -to $pin -format full -digits 3]
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $kind time" $line -> value]} {
      return [expr {abs($value)}]
    }
  }
  return ""
}

set report [open $::env(MACRO_REPORT) a]
set checked {}
set chosen {}
foreach {master pin_name} $pins {
  set cells [lsort [lmap cell [get_cells -quiet -filter "ref_name == $master" *] {get_full_name $cell}]]
  if {![llength $cells]} {
    item "$master instances" 0 "none in the netlist"
    continue
  }
  set pin ""
  set inputs [lsort [lmap p [get_pins -quiet -filter "direction == input" [lindex $cells 0]/*] {get_full_name $p}]]
  foreach candidate [concat [list [lindex $cells 0]/$pin_name] $inputs] {
    if {[library_check [get_pins $candidate] max text] ne ""} {
      set pin [get_pins $candidate]
      break
    }
  }
  if {$pin eq ""} {
    item "$master inputs" 0 "no input of [lindex $cells 0] has a timed setup check"
    continue
  }
  dict set chosen $master [get_full_name $pin]
  foreach side {max min} {
    dict set checked $master,$side derated [library_check $pin $side text]
    puts $report "== $::env(MACRO_SDC), $corner corner, [get_full_name $pin], [dict get {max setup min hold} $side] with the SDC's derates\n$text"
  }
}

# The same paths with every derate removed give the view's own checks.
unset_timing_derate
foreach {master pin_name} $pins {
  if {![dict exists $chosen $master]} continue
  set pin [get_pins [dict get $chosen $master]]
  foreach side {max min} {
    set kind [dict get {max setup min hold} $side]
    set view [library_check $pin $side text]
    set derated [dict get $checked $master,$side derated]
    set name "[get_full_name $pin] $kind"
    if {$view eq "" || $derated eq ""} {
      item $name 0 "no library $kind time in the report"
      continue
    }
    set want [expr {$factor * $view}]
    item $name [expr {abs($derated - $want) < 0.01}] \
      [format "%.1f ps, %.2f x the view's %.1f ps" $derated [expr {$view > 0 ? $derated / $view : 0}] $view]
  }
}
close $report
finish
