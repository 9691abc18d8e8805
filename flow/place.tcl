# Placement: timing-driven global placement, spares, scan chains, port
# buffers, repair at the slow corner and legalization

source [file join [file dirname [info script]] setup.tcl]


source [file join $flow_dir regions.tcl]

# Global placement

# The placer's own repair passes buffer the nets at an overflow of 0.3 and
# 0.18, while cells are still far from their places, and in run 19 they left
# about 4,000 buffers. With the netlist left alone there, repair_design below
# buffers the nets on the final placement (1,925 buffers in 1,124 nets), and
# the placed design has 3,000 cells fewer at the same slack.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

flow_hook global_place

source [file join $flow_dir spares.tcl]

source [file join $flow_dir scan_stitch.tcl]

# Clock gates

# Each register gate drives 16 to 50 registers spread over up to 50 um, and
# the kit's smallest gate, as instantiated, needed two buffer levels below it.
# The tree balances every register against those, which made the whole clk
# tree about 100 ps later. A gate of eight times the drive brings its group to
# one leaf level. Gates of the macros are sized later against the tree.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      incr loads
    }
  }
  if {$loads > 10} {
    $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
  }
}

# Port buffers and electrical repair

# scan_en is held by case analysis in both modes, which would leave its net
# unbuffered with every scan flop on it. Its tree is built with the case
# analysis lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]

# Timing repair at the slow corner

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Spares, lockup latches and the buffers of the repairs get their supply pins.
global_connect

flow_hook place

write_db $::env(FLOW_OUT)/evs.odb
write_def $::env(FLOW_OUT)/evs.def

source [file join $flow_dir reports.tcl]
