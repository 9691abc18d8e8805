# Timing ECO on the routed database: repair on extracted parasitics, then
# route again only the nets whose pins changed or moved

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir modes.tcl]

set out $::env(FLOW_OUT)
set block [ord::get_db_block]

proc extracted {out name} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
}

proc misses {} {
  list [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

extracted $out routed
set before [misses]

# Cells and their pins before the edits

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set wiring {}
foreach net [$block getNets] {
  dict set wiring [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Repair

# Slew and load are repaired with 30% of each limit in hand, on the scan
# enable's tree too, where sign-off read slews up to a quarter slower than
# this extraction does. Setup and hold are repaired to their margins. All of it
# acts only where a limit or margin is missed.
global_route -start_incremental
repair_design_with_scan_enable -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_hold $::env(ECO_HOLD_MARGIN)

# Cells that stand as they were are locked while the new and resized ones are
# legalized, so that only those move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again.

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  if {![dict exists $wiring $name] || [dict get $wiring $name] ne $pins} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

if {[dict size $touched]} {
  detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  global_connect
  extracted $out repaired
}
set after [misses]

set summary [open $out/summary.rpt w]
puts $summary [format "%-30s %10s %10s" "routed ECO" before after]
foreach label {"setup WNS, slow (ps)" "hold WNS, fast (ps)" "hold WNS, shift fast (ps)" "slew violations" "capacitance violations"} old $before new $after {
  puts $summary [format "%-30s %10s %10s" $label [format %.6g $old] [format %.6g $new]]
}
close $summary

flow_hook eco

write_db $out/evs.odb
write_def $out/evs.def
