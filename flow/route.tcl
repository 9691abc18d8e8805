# Detailed routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir modes.tcl]

set out $::env(FLOW_OUT)

set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

flow_hook route

write_db $out/evs.odb
write_def $out/evs.def
