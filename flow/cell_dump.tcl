# Cells of one stage's database, one line each: name, cell and the class that
# only the netlist can tell (clock tree, scan enable tree, hold path)

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc output_nets {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trees

# The clock trees are the buffers, inverters and gates reached from a clock
# pin through buffers and clock gates; the scan enable tree is the buffers
# reached from scan_en.
array set class {}
proc mark_tree {port label through} {
  set block [ord::get_db_block]
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[info exists ::class($name)]} continue
        if {[is_buffer $inst] || [regexp $through [[$inst getMaster] getName]]} {
          set ::class($name) $label
          lappend next {*}[output_nets $inst]
        }
      }
    }
    set frontier $next
  }
}
mark_tree clk clock_tree {^ICG}
mark_tree ctl_clk clock_tree {^ICG}
mark_tree scan_en scan_enable_tree {^$}

# Hold buffers

# A hold buffer's class is that of the paths it delays, read at the loads
# past its chain of hold buffers, buffers and inverters and at the driver
# before it. Where one chain serves several classes, the first of macro
# input, crossing, port input and scan shift names it.
set ctl_flops {}
foreach cell [all_registers -clock ctl_clk -cells] {
  dict set ctl_flops [get_full_name $cell] 1
}
proc domain {inst} {
  expr {[dict exists $::ctl_flops [string map {\\ {}} [$inst getName]]] ? "ctl_clk" : "clk"}
}
proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc is_path_buffer {inst} {
  expr {[is_hold $inst] || [is_buffer $inst]}
}

foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue

  # forward through hold buffers, then buffers and inverters, to the loads
  set frontier [output_nets $inst]
  set ends {}
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [loads $net] {
        if {[is_path_buffer [$iterm getInst]]} {
          lappend next {*}[output_nets [$iterm getInst]]
        } else {
          lappend ends $iterm
        }
      }
    }
    set frontier $next
  }

  # back through hold buffers, buffers and inverters to the driver
  set start $inst
  set source ""
  for {set depth 0} {$depth < 200} {incr depth} {
    set input [lindex [lmap iterm [$start getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }] 0]
    if {$input eq ""} break
    set from [driver [$input getNet]]
    if {$from eq ""} {
      set source port
      break
    }
    set start [$from getInst]
    if {![is_path_buffer $start]} {
      set source $start
      break
    }
  }

  set label hold_functional
  set kinds {}
  foreach iterm $ends {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      lappend kinds hold_macro_input
    } elseif {$pin eq "SI" || [string match scan_lockup* [$load getName]]} {
      lappend kinds hold_scan_shift
    } elseif {$source eq "port"} {
      lappend kinds hold_port_input
    } elseif {$source ne "" && [[$source getMaster] isSequential] && [[$load getMaster] isSequential]
              && [domain $source] ne [domain $load]} {
      lappend kinds hold_crossing
    } else {
      lappend kinds hold_functional
    }
  }
  foreach kind {hold_macro_input hold_crossing hold_port_input hold_scan_shift} {
    if {$kind in $kinds} {
      set label $kind
      break
    }
  }
  set class([$inst getName]) $label
}

# Listing

set out [open $::env(CELL_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]} continue
  set name [$inst getName]
  set label [expr {[info exists class($name)] ? $class($name) : "-"}]
  puts $out "$name\t[$master getName]\t$label"
}
close $out
