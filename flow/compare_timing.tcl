# Setup timing of a final layout as the final stage times it, on the SPEF
# that COMPARE_SPEF names, at the endpoints of func at the slow corner

# The B-step keeps the hook ties with their outputs unconnected, and the
# set-up's marking of the hooks' loads asks those missing nets for their pins.
# A command named NULL answers that it has none while the set-up runs.
proc NULL {method args} {
  if {$method ne "getITerms"} {
    error "compare_timing: $method on a missing object"
  }
  return {}
}
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir modes.tcl]
rename NULL {}
set_thread_count $::env(COMPARE_THREADS)

set out $::env(COMPARE_OUT)
set block [ord::get_db_block]
file mkdir $out

# Parasitics

# With COMPARE_VIAS set, the cut layers take the kit's via resistances (ohms
# per cut), as sign-off's extraction sets them, and the layout is extracted
# again.
if {[info exists ::env(COMPARE_VIAS)] && $::env(COMPARE_VIAS) ne ""} {
  foreach {layer ohms} $::env(COMPARE_VIAS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/extracted.spef
  read_spef $out/extracted.spef
} else {
  read_spef $::env(COMPARE_SPEF)
}

# Unannotated nets

# A SPEF of another tool can miss nets under names it writes differently, and
# the timer would price those as bare pins. Drivers without loads don't count.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set missing {}
set file [open $out/annotation.rpt]
foreach line [split [read $file] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set name [string map {\\ {}} $name]
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL" || [set net [$term getNet]] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend missing $name
      break
    }
  }
}
close $file
if {[llength $missing]} {
  error "compare_timing: [llength $missing] loaded nets have no parasitics, such as [join [lrange $missing 0 4] {, }]"
}

# Worst endpoints

# Each of them, and each endpoint that COMPARE_ENDPOINTS names, gets its full
# path in paths.rpt.
set count $::env(COMPARE_COUNT)
set table [open $out/worst.tsv w]
set names {}
set ends [find_timing_paths -path_delay max -scene slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $ends 0 [expr {$count - 1}]] {
  set name [get_full_name [get_property $end endpoint]]
  lappend names $name
  puts $table [join [list [format %.2f [get_property $end slack]] $name [get_full_name [get_property $end startpoint]]] \t]
}
close $table

set file [open $::env(COMPARE_ENDPOINTS)]
foreach name [split [read $file] \n] {
  if {$name ne "" && $name ni $names} {
    lappend names $name
  }
}
close $file

# Full paths

close [open $out/paths.rpt w]
foreach name $names {
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint eq ""} {
    error "compare_timing: no pin or port $name in [$block getName]"
  }
  set file [open $out/paths.rpt a]
  puts $file "Named endpoint: $name\n"
  close $file
  report_checks -path_delay max -scenes slow -to $endpoint -format full_clock_expanded -fields {slew cap} -digits 2 >> $out/paths.rpt
}
