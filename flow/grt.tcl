# Global route, with setup and hold repair on its wires, and the check that
# lets detailed routing start

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir modes.tcl]

set out $::env(FLOW_OUT)

# Layers

# Clock nets route from M4 up, so their trunks run on M5 and M7 as the tree
# was priced. Signals keep M2 to M7, and M8 and M9 carry supply alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)

# Route and repair

# A route that ends with overflow is saved for reading and stops the flow.
proc route_judged {out name args} {
  if {[catch {global_route {*}$args -congestion_report_file $out/$name.rpt} message]} {
    write_db $out/failed.odb
    write_def $out/failed.def
    error "global route $name: $message"
  }
}

route_judged $out congestion -verbose
estimate_parasitics -global_routing
set before [list [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
  [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]

global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
repair_hold $::env(GRT_HOLD_MARGIN)

# Setup repair leaves some of its own buffers driving long wires, and the
# first routed run had four pins over the slow corner's 320 ps slew limit, so
# slew is repaired once more, with a margin for the routed wires.
repair_design_with_scan_enable -slew_margin $::env(GRT_SLEW_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

global_connect

# Judgement

estimate_parasitics -global_routing
set after [list [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
  [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]

set summary [open $out/summary.rpt w]
puts $summary [format "%-30s %10s %10s" "global route (ps)" before after]
foreach label {"setup WNS, slow" "setup TNS, slow" "hold WNS, fast" "hold WNS, shift fast"} old $before new $after {
  puts $summary [format "%-30s %10.1f %10.1f" $label $old $new]
}
close $summary

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

flow_hook grt

write_db $out/evs.odb
write_def $out/evs.def

# Detailed routing starts only from a route whose timing is nearly met.
lassign $after setup_wns setup_tns hold_wns shift_hold_wns
if {$setup_wns < $::env(GRT_LEAST_SETUP) || min($hold_wns, $shift_hold_wns) < $::env(GRT_LEAST_HOLD)} {
  error "global route: setup [format %.1f $setup_wns] ps, hold [format %.1f [expr {min($hold_wns, $shift_hold_wns)}]] ps, short of $::env(GRT_LEAST_SETUP) and $::env(GRT_LEAST_HOLD) ps"
}
