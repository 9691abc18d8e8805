# Placement: timing-driven global placement, spares, scan chains, port
# buffers, repair at the slow corner and legalization

source [file join [file dirname [info script]] setup.tcl]


source [file join $flow_dir regions.tcl]

# Global placement

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

flow_hook global_place

source [file join $flow_dir spares.tcl]

source [file join $flow_dir scan_stitch.tcl]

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
