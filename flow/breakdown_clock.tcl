# Clock gates and leaf buffers of every register, the two ends of every hold
# buffer chain, and hold paths of scan hops under one leaf at the fast corner

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir modes.tcl]
set_thread_count $::env(BREAKDOWN_THREADS)
read_spef $::env(BREAKDOWN_SPEF)

set block [ord::get_db_block]
set out $::env(BREAKDOWN_OUT)

proc plain {name} {
  string map {\\ {}} $name
}

proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "" : [$iterm getNet]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inputs {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }
}

proc outputs {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }
}

# The cell that drives a clock pin, and the first clock gate or clock port
# above it through the buffers and inverters of the tree.
proc clock_source {net} {
  set leaf ""
  for {set depth 0} {$depth < 100 && $net ne "" && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      return [list $leaf [expr {$port eq "" ? "-" : [$port getName]}]]
    }
    set inst [$driver getInst]
    if {$leaf eq ""} {
      set leaf [$inst getName]
    }
    if {[is_gate $inst]} {
      return [list $leaf [$inst getName]]
    }
    if {![is_buffer $inst]} {
      return [list $leaf "logic:[$inst getName]"]
    }
    set net [[lindex [inputs $inst] 0] getNet]
  }
  return [list $leaf -]
}

# Registers and clock gates

set leaf_of {}
set table [open $out/registers.tsv w]
puts $table "instance\tcell\tleaf\tgate"
foreach inst [$block getInsts] {
  if {![is_register $inst] && ![is_gate $inst]} continue
  set clock [pin_net $inst CLK]
  if {$clock eq "" || $clock eq "NULL"} continue
  lassign [clock_source $clock] leaf gate
  dict set leaf_of [$inst getName] $leaf
  puts $table [join [list [plain [$inst getName]] [[$inst getMaster] getName] [plain $leaf] [plain $gate]] \t]
}
close $table

# Hold buffer chains

# A chain runs from the cell before its first hold buffer, through hold
# buffers, buffers and inverters, to the loads past it.
set chains [open $out/hold_chains.tsv w]
puts $chains "buffer\tsource\tsource_leaf\tload\tload_pin\tload_leaf"
set hops_found {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue

  set start $inst
  set source port
  for {set depth 0} {$depth < 200} {incr depth} {
    set input [lindex [inputs $start] 0]
    if {$input eq ""} break
    set from [net_driver [$input getNet]]
    if {$from eq ""} break
    set start [$from getInst]
    if {![is_hold $start] && ![is_buffer $start]} {
      set source [$start getName]
      break
    }
  }
  set source_leaf [expr {[dict exists $leaf_of $source] ? [dict get $leaf_of $source] : "-"}]

  set frontier [outputs $inst]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load] || [is_buffer $load]} {
          lappend next {*}[outputs $load]
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set load_leaf [expr {[dict exists $leaf_of [$load getName]] ? [dict get $leaf_of [$load getName]] : "-"}]
        puts $chains [join [list [plain [$inst getName]] [plain $source] [plain $source_leaf] \
          [plain [$load getName]] $pin [plain $load_leaf]] \t]
        if {$pin eq "SI" && $source_leaf ne "-"} {
          dict lappend hops_found [list $source [$load getName] [expr {$source_leaf eq $load_leaf}]] [$inst getName]
        }
      }
      foreach bterm [$net getBTerms] {
        puts $chains [join [list [plain [$inst getName]] [plain $source] [plain $source_leaf] [plain [$bterm getName]] port -] \t]
      }
    }
    set frontier $next
  }
}
close $chains

# Scan hops that keep hold buffers

# Each hop is timed in both modes at the fast corner, since the shift path
# from QN to SI is also timed in the functional mode.
set scenes {fast shift_fast}
set hops [open $out/scan_hops.tsv w]
puts $hops "source\tload\tone_leaf\tbuffers\tslack_fast_ps\tslack_shift_fast_ps"
set worst {}
set one_leaf 0
dict for {pair buffers} $hops_found {
  lassign $pair source load same
  incr one_leaf $same
  set slacks {}
  foreach scene $scenes {
    set path [find_timing_paths -path_delay min -scenes $scene \
      -from [get_pins [plain $source]/CLK] -to [get_pins [plain $load]/SI]]
    lappend slacks [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "-"}]
  }
  puts $hops [join [list [plain $source] [plain $load] $same [join [lmap b [lsort -unique $buffers] { plain $b }] ,] {*}$slacks] \t]
  if {$same && [lindex $slacks 0] ne "-"} {
    lappend worst [list [lindex $slacks 0] $source $load]
  }
}
close $hops

# Under one leaf, the tightest two in the functional mode, and the tightest in
# both modes
set report $out/same_leaf_hops.rpt
set file [open $report w]
close $file
set tightest [lsort -real -index 0 $worst]
foreach hop [lrange $tightest 0 1] {
  lassign $hop slack source load
  report_checks -path_delay min -scenes fast -from [get_pins [plain $source]/CLK] -to [get_pins [plain $load]/SI] \
    -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
}
if {[llength $tightest]} {
  lassign [lindex $tightest 0] slack source load
  report_checks -path_delay min -scenes shift_fast -from [get_pins [plain $source]/CLK] -to [get_pins [plain $load]/SI] \
    -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
}
puts "clock: [dict size $leaf_of] registers and gates, [dict size $hops_found] scan hops with hold buffers, $one_leaf under one leaf"
