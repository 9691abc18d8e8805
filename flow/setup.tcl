# Session set-up for every layout stage: kit views, corners, design, constraints

set_thread_count 8
set flow_dir [file dirname [info script]]
source $flow_dir/kit.tcl

proc flow_hook {name} {
  if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(LAYOUT_HOOKS)/$name.tcl]
  }
}

# Physical views

read_kit_lef

# Timing views

# The SDC derates the macros' typical view by 10% at both corners.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  read_kit_liberty $tag $corner
}

# Design

if {[file extension $::env(FLOW_IN)] eq ".v"} {
  read_verilog $::env(FLOW_IN)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(FLOW_IN)
}

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $::env(SDC_FUNC)

# ECO hooks

# The hook ties hold the B-step's inputs low in the A-step, and the timer
# would take their loads as constants and never time the paths through them.
# The B-step drives them from spare cells, so every mode treats them as
# unknown, and each repair of the A-step already sees the B-step's paths.
proc hooks_unknown {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *u_eco_*tie* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm L] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {[llength $pins]} {
    set_logic_dc $pins
  }
}
hooks_unknown

# Wire parasitics

# The kit gives no resistance for M8 and M9; these are the extraction rules'
# values, which the supply analysis needs.
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Signal wires are priced as M4 across the strip and M5 along it, where the
# router puts the long nets: of the nets over 40 um in run 18, 70% of the wire
# lay on M5 to M7 and 20% on M3. The kit's single value, an M2 and M3 mix,
# is 60% more resistive, and repair buffered long nets for it.
set_wire_rc -signal -layers {M4 M5}

# Cells the steps may add

set_dont_use {
  DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}
