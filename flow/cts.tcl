# Clock trees, then setup and hold repair against them in both modes

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir modes.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_height [expr {double([[$block getCoreArea] dy]) / $dbu}]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]

# Clock wires

# Clock nets route from M4 up, with their trunks on M5 and M7, so their wires
# are priced as M5 and not at the platform's default, which is more than twice
# as resistive.
set_wire_rc -clock -layer M5

# Macro clock gates

# Each macro clock pin has a gate of its own beside it. The tree builder would
# put the ten gates on a branch of their own and clock them well before the
# registers beside the macros, so the gates come off the tree here and are
# hung on it beside their own registers afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set gate ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} {
        set gate [$candidate getInst]
      }
    }
    if {$gate eq ""} continue
    set clock_pin [$gate findITerm CLK]
    lappend macro_gates [list $gate $iterm [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
if {[llength $macro_gates] != 10} {
  error "cts: [llength $macro_gates] macro clock gates found where the nine macros have ten clock pins"
}
puts "cts: [llength $macro_gates] macro clock gates taken off the tree"

# Trees

source [file join $flow_dir clock_tree.tcl]

# Macros on the register tree

# Each macro gate hangs on the tree beside the nearest register of its own
# unit (the backlog controller or the swap unit) that no other gate clocks,
# which stands within a few microns of the pin. It is driven from that
# register's leaf buffer input, so that it comes at the registers' depth of
# the tree.
proc behind_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $cell]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc nearest_register_clock {iterm} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set parts [split [$inst getName] .]
  set unit "[join [lrange $parts 0 end-2] .]."
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach candidate [$block getInsts] {
    if {[string first $unit [$candidate getName]] != 0} continue
    set clock_pin [$candidate findITerm CLK]
    if {$clock_pin eq "NULL" || ![string match SDF* [[$candidate getMaster] getName]]} continue
    if {[behind_gate [$clock_pin getNet]]} continue
    lassign [$clock_pin getAvgXY] found cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$clock_pin getNet]
    }
  }
  if {$best eq ""} {
    error "cts: no register of [string trimright $unit .] near [$inst getName]"
  }
  return $best
}

foreach entry $macro_gates {
  lassign $entry gate iterm clock_name
  set leaf [nearest_register_clock $iterm]
  set leaf_buffer ""
  foreach candidate [$leaf getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf_buffer [$candidate getInst]
    }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "cts: the leaf net [$leaf getName] has no buffer to tap for [[$iterm getInst] getName]"
  }
  [$gate findITerm CLK] connect [[$leaf_buffer findITerm A] getNet]
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] beside [$leaf getName], by [$gate getName]"
}

# Macro clock lead

# The macros ask 50 ps of hold on every input, and their input registers
# stand beside them, so a macro clocked with its registers needed two or three
# hold buffers on each of its 75 input pins. Each macro clock gate is
# therefore tapped from its leaf buffer's input or one level higher, and sized
# from the kit's gates up to the fifth size, the largest that fits beside the
# macros' own cells, so that the macro is clocked MACRO_CLOCK_LEAD before
# the mean of its input registers at the slow corner. The read from the macro
# gains the same time. No macro is clocked before the earliest register of
# the tree: the input registers of some macros are among the earliest, and a
# full lead there took the clk skew past its budget after routing (run 15).
proc clock_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc input_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set from ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set from [$candidate getInst]
        }
      }
      if {$from eq ""} break
      if {[string match SDF* [[$from getMaster] getName]]} {
        dict set found [$from getName] [get_pins "[$from getName]/CLK"]
        break
      }
      if {![regexp {^(BUF|INV)} [[$from getMaster] getName]]} break
      set net [[lindex [lmap pin [$from getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0] getNet]
    }
  }
  dict values $found
}

set lead $::env(MACRO_CLOCK_LEAD)
set gate_cells {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
estimate_parasitics -placement
set earliest 1e30
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
}
foreach entry $macro_gates {
  lassign $entry gate iterm clock_name
  set macro [$iterm getInst]
  set registers [input_registers $macro]
  if {![llength $registers]} {
    error "cts: no input register found for [$macro getName]"
  }
  set target [expr {max([clock_arrival $registers] - $lead, $earliest)}]
  set macro_pin [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]

  set leaf_input [[$gate findITerm CLK] getNet]
  set taps [list $leaf_input]
  foreach candidate [$leaf_input getITerms] {
    if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
      lappend taps [[[$candidate getInst] findITerm A] getNet]
    }
  }

  set best ""
  set best_error 1e18
  foreach tap $taps {
    foreach cell $gate_cells {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $tap
      $gate swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set arrival [clock_arrival [list $macro_pin]]
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $tap $cell $arrival]
      }
    }
  }
  lassign $best tap cell arrival
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $tap
  $gate swapMaster [[ord::get_db] findMaster $cell]
  puts "cts: [$macro getName]/[[$iterm getMTerm] getName] clocked at [format %.1f $arrival] ps by $cell from [$tap getName], its [llength $registers] input registers at [format %.1f [clock_arrival $registers]] ps"
}
estimate_parasitics -placement

# Small gated clocks

# The builder may leave a gate with ten registers or fewer driving them
# straight, which breaks the clock slew limit at sign-off. Each such gate gets
# one buffer.
set small_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] || [[[$iterm getInst] getMaster] isBlock]} {
      set buffered 1
    }
    incr sinks
  }
  if {!$buffered && $sinks > 0 && $sinks <= 10} {
    set location [lmap value [$inst getLocation] { expr {double($value) / $dbu} }]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location $location \
      -buffer_name [$inst getName]_leaf -net_name [$net getName]_leaf
    incr small_gates
  }
}
puts "cts: $small_gates small gated clocks buffered"

# Scan order by leaf

source [file join $flow_dir scan_order.tcl]

# Constraints against the tree

# Port delays count from the mean arrival at the registers, which exists only
# now, so both SDCs are read again.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach mode {shift func} {
  set_mode $mode
  hooks_unknown
}
set_mode func
estimate_parasitics -placement

# Repair

# Setup binds in func at the slow corner, hold at the fast corner in both
# modes.
repair_design_with_scan_enable

# The setup repair sizes every cell of the block together, for area as well,
# whether or not an endpoint fails, and in run 25 it then buffered back what
# the sizing lost: 1,491 buffers with no endpoint under the margin. It runs
# here only where the tree makes setup fail, and only sizes cells and swaps
# thresholds and pins. On the 900 MHz grade's first tree (run 27) eleven ends
# failed, most of them head bank gate enables, whose gates are clocked about
# 120 ps before the registers; buffering took 1,738 cells for them, sizing
# alone none.
if {[worst_slack -max] < $::env(CTS_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -sequence size,vt_swap,swap
}
repair_hold $::env(CTS_HOLD_MARGIN)

detailed_placement
check_placement

global_connect

flow_hook cts

write_db $::env(FLOW_OUT)/evs.odb
write_def $::env(FLOW_OUT)/evs.def

estimate_parasitics -placement
source [file join $flow_dir clock_reports.tcl]
