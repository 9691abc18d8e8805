# B-step on the routed A-step layout: refill first and the STATUS stall flag,
# made of spare cells by changing connections alone

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir modes.tcl]
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

set out $::env(FLOW_OUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing on extracted parasitics

set scenes {slow fast shift_slow shift_fast}

proc extracted {} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::out/extracted.spef
  read_spef $::out/extracted.spef
}

proc scene_slacks {} {
  set slacks {}
  foreach scene $::scenes {
    dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  dict set slacks limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $slacks
}

# A-step as routed

# The pins of every net, to find the nets that change, and the length,
# shape count and box of every wire, to show afterwards that the other nets
# kept theirs.
proc pin_lists {} {
  set lists {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set lists [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $lists
}

proc wire_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set signatures [$net getName] none
    } else {
      set box [$wire getBBox]
      dict set signatures [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $signatures
}

set pins_routed [pin_lists]
set wires_before [wire_signatures]
extracted
set before [scene_slacks]

# Geometry

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc middle {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "bstep: net [$net getName] has no driver"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Registers of the RTL

# Synthesis appends the register's kind to each flop's name, after a dollar
# sign. Names are given as in the RTL.
proc register {name} {
  set prefix "[string map {[ \\[ ] \\]} $name]\$"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      return $inst
    }
  }
  error "bstep: no register $name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "bstep: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Hooks

# Placement gave every load of a tie cell a tie of its own, so the hooks are
# found by their loads in the A-step's synthesized netlist. In the layout each
# of those loads has exactly one input on a tie cell's net.
proc hook_loads {netlist ties} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set tie_nets {}
  set pins {}
  set inst ""
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> master name]} {
      set inst [string map {[ \\[ ] \\]} [string trimleft $name \\]]
    } elseif {$inst ne "" && [regexp {^\s+\.(\w+)\((.+?)\),?$} $line -> pin net]} {
      lappend pins [list $inst $net]
      if {$inst in $ties} {
        dict set tie_nets $net $inst
      }
    }
  }
  set loads {}
  foreach pair $pins {
    lassign $pair inst net
    if {[dict exists $tie_nets $net] && $inst ne [dict get $tie_nets $net]} {
      dict lappend loads [dict get $tie_nets $net] $inst
    }
  }

  set block [ord::get_db_block]
  set result {}
  foreach tie $ties {
    if {![dict exists $loads $tie]} {
      error "bstep: the hook $tie has no load in $netlist"
    }
    foreach name [dict get $loads $tie] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "bstep: the load $name of the hook $tie is not in the layout"
      }
      set tied {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set driver [[driver_of $net] getInst]
        if {[string match TIELO* [[$driver getMaster] getName]] && ![string match spare_* [$driver getName]]} {
          lappend tied $iterm
        }
      }
      if {[llength $tied] != 1} {
        error "bstep: $name has [llength $tied] inputs on tie cells where the hook $tie needs one"
      }
      dict lappend result $tie [lindex $tied 0]
    }
  }
  return $result
}

set refill_ties {}
for {set bank 0} {$bank < 2} {incr bank} {
  for {set type 0} {$type < 4} {incr type} {
    lappend refill_ties "g_backlog_bank\\\[$bank\\\].g_backlog_type\\\[$type\\\].u_eco_refill_tie.u_tie"
  }
}
set status_tie u_eco_status_tie.u_tie
set hooks [hook_loads $::env(HOOK_NETLIST) [concat $refill_ties $status_tie]]

# The A-step keeps each hook as one tie and one net, marked not to be
# touched; the change takes them over.
dict for {tie iterms} $hooks {
  foreach iterm $iterms {
    [$iterm getNet] setDoNotTouch 0
  }
}

# Spares

# A spare is free while its output has no net. Its kind is the cell's
# function, the master's name up to the drive strength.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_(gate|flop)_\d+$} [$inst getName] -> cluster]} {
    regexp {^([A-Z0-9]+)x} [[$inst getMaster] getName] -> kind
    lappend spares [list $inst $kind $cluster]
  }
}
set usage {}

proc net_create {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "bstep: a net $name exists already"
  }
  dict set ::created $name 1
  return $net
}
set created {}

# Spares and hook ties are kept from the flow's repairs; they are let go
# only while a pin is connected.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
}

# spare KINDS POINT PURPOSE NET takes the free spare of one of KINDS nearest
# to POINT and drives NET from its output. Its inputs stay tied low until
# they are attached. A cluster's last free flop is taken only where no other
# is free: each cluster holds two, and a cluster left without one opened a
# gap of 21.8 um to the nearest free flop in run 26's first B-step.
proc free_flops {cluster} {
  set count 0
  foreach entry $::spares {
    lassign $entry inst kind home
    if {$home eq $cluster && $kind eq "SDFH" && [[output_of $inst] getNet] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# clock_path INST lists the clock nets from the root to INST's clock pin,
# through the tree's buffers, inverters and clock gates.
proc clock_path {inst} {
  set nets {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [lsearch -exact $nets [$net getName]] < 0} {
    set nets [linsert $nets 0 [$net getName]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set net NULL
    foreach pin {A CLK} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return $nets
}

proc shared_levels {a b} {
  set count 0
  foreach x $a y $b {
    if {$x ne $y} break
    incr count
  }
  return $count
}

# A flop that a path of the A-step's logic ends on is taken, within
# flop_detour of the nearest free one, where its clock path shares the most
# levels with that of the register whose next value it extends: setup gets
# that common path back as clock reconvergence credit. On run 32's tree the
# nearest free flop to the feedback skid shared 3 of 8 levels with the skid's
# count register, and its new path missed setup by 14.3 ps.
set flop_detour 10.0

proc spare {kinds point purpose net {clock_reference ""}} {
  set candidates {}
  foreach entry $::spares {
    lassign $entry inst kind cluster
    if {$kind ni $kinds || [[output_of $inst] getNet] ne "NULL"} continue
    set reach [distance $point [center $inst]]
    set rank $reach
    if {$kind eq "SDFH" && [free_flops $cluster] < 2} {
      set rank [expr {$reach + 1e6}]
    }
    lappend candidates [list $inst $rank $reach $cluster]
  }
  if {![llength $candidates]} {
    error "bstep: no free spare of $kinds left for $purpose"
  }
  set candidates [lsort -real -index 1 $candidates]
  lassign [lindex $candidates 0] best best_rank best_reach best_cluster
  if {$clock_reference ne ""} {
    set reference [clock_path $clock_reference]
    set best_shared [shared_levels $reference [clock_path $best]]
    set window [expr {$best_rank + $::flop_detour}]
    foreach candidate $candidates {
      lassign $candidate inst rank reach cluster
      if {$rank > $window} break
      set shared [shared_levels $reference [clock_path $inst]]
      if {$shared > $best_shared} {
        lassign $candidate best best_rank best_reach best_cluster
        set best_shared $shared
      }
    }
  }
  attach [output_of $best] $net
  lappend ::usage [list [$best getName] [[$best getMaster] getName] $best_cluster [format %.1f $best_reach] \
    [$net getName] $::change $purpose]
  return $best
}

# Long routes

# A load group farther than repeat_step from the nearest pin of its net is
# reached through spare buffers, one every repeat_step on the way. An OR2
# with its other input left tied low serves where it is nearer than a
# buffer.
set repeat_step 60.0
set buffer_kinds {BUF OR2}

proc buffer_input {inst} {
  if {[[$inst getMaster] findMTerm A] ne "NULL"} {
    return [$inst findITerm A]
  }
  error "bstep: [$inst getName] has no input A"
}

# wire NET ITERMS NAME connects ITERMS to NET, through repeaters where they
# are far from its driver; NAME names the nets between repeaters.
proc wire {net iterms name} {
  set target [middle [lmap iterm $iterms { center [$iterm getInst] }]]
  set source ""
  foreach iterm [$net getITerms] {
    set point [center [$iterm getInst]]
    if {$source eq "" || [distance $point $target] < [distance $source $target]} {
      set source $point
    }
  }
  set steps [expr {int(ceil([distance $source $target] / $::repeat_step))}]
  for {set step 1} {$step < $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set point [list [expr {[lindex $source 0] + $fraction * ([lindex $target 0] - [lindex $source 0])}] \
      [expr {[lindex $source 1] + $fraction * ([lindex $target 1] - [lindex $source 1])}]]
    set next [net_create ${name}_repeated_$step]
    set buffer [spare $::buffer_kinds $point "repeater $step of $name" $next]
    attach [buffer_input $buffer] $net
    lappend ::attached [list $net [buffer_input $buffer] $name]
    set net $next
  }
  foreach iterm $iterms {
    attach $iterm $net
    lappend ::attached [list $net $iterm $name]
  }
  return $net
}
set attached {}

# Global routing follows every connection from here on.
global_route -start_incremental

# Refill first

# Per type, a spare AO21 decodes count > 2 from the D inputs of the skid's
# count register, which hold its next value with the reset, into a spare
# flop beside the skid. The flop holds above_two_q as the RTL does, and its
# inverted output is refill_first for the arbiters of both banks. The flop
# is taken first and the AO21 beside it, so that the count logic's drivers
# carry the wire to the decode and the AO21 drives only its neighbour.
set change "refill first"
set registers {}
set type_names {network application timer feedback}
for {set type 0} {$type < 4} {incr type} {
  set counts {}
  set next {}
  for {set bit 0} {$bit < 3} {incr bit} {
    set flop [register "g_ingress\[$type\].u_ingress.count\[$bit\]"]
    lappend counts $flop
    lappend next [pin_net $flop D]
  }
  set skid [middle [lmap flop $counts { center $flop }]]
  set type_name [lindex $type_names $type]

  set refill_first [net_create refill_first_$type_name]
  set select [spare SDFH $skid "above_two_q of the $type_name skid" $refill_first [lindex $counts 2]]
  dict set registers "g_ingress\[$type\].u_ingress.above_two_q" [$select getName]

  set above_two_next [net_create above_two_next_$type_name]
  set decode [spare AO21 [center $select] "count > 2 of the $type_name skid" $above_two_next]
  foreach pin {A1 A2 B} net [list [lindex $next 1] [lindex $next 0] [lindex $next 2]] {
    wire $net [list [$decode findITerm $pin]] count_${pin}_$type_name
  }
  wire $above_two_next [list [$select findITerm D]] above_two_next_$type_name

  for {set bank 0} {$bank < 2} {incr bank} {
    set tie "g_backlog_bank\\\[$bank\\\].g_backlog_type\\\[$type\\\].u_eco_refill_tie.u_tie"
    wire $refill_first [dict get $hooks $tie] refill_first_${type_name}_bank_$bank
  }
}

# Stall flag

# The flag and the flop that samples status_pending are spare flops beside
# the register block, at the middle of the ctl_clk registers. The flag's
# next value is
#   rst_n_sync and (stall_any or (flag and (not status_capture or not status_seen)))
# status_pending drives only its inverted output, which serves the clear.
set change "stall flag"
set register_points {}
foreach cell [all_registers -clock ctl_clk -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    lappend register_points [center $inst]
  }
}
set register_middle [middle $register_points]

set capture_n [pin_net [register u_regs.status_pending] QN]

# Stall pulses

# The four registered stall pulses are ORed from their inverted outputs,
# stall_any = not (n8 and n9 and (n10 and n11)), at the median of the four
# registers' places.
set stall_flops [lmap bit {8 9 10 11} { register "u_counters.increment_q\[$bit\]" }]
set stall_points [lmap flop $stall_flops { center $flop }]
set xs [lsort -real [lmap point $stall_points { lindex $point 0 }]]
set ys [lsort -real [lmap point $stall_points { lindex $point 1 }]]
set stalls [list [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}] [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}]]

set stall_pair_idle [net_create stall_pair_idle]
set pair [spare AND2 $stalls "no stall of the timer or feedback port" $stall_pair_idle]
wire [pin_net [lindex $stall_flops 2] QN] [list [$pair findITerm A]] stall_timer_n
wire [pin_net [lindex $stall_flops 3] QN] [list [$pair findITerm B]] stall_feedback_n

set stall_any [net_create stall_any]
set any [spare NAND3 $stalls "any stall pulse" $stall_any]
wire [pin_net [lindex $stall_flops 0] QN] [list [$any findITerm A]] stall_network_n
wire [pin_net [lindex $stall_flops 1] QN] [list [$any findITerm B]] stall_application_n
wire $stall_pair_idle [list [$any findITerm C]] stall_pair_idle

# Flag and clear

set status_capture [net_create status_capture]
set capture [spare INV $register_middle "status_capture from status_pending" $status_capture]
wire $capture_n [list [$capture findITerm A]] status_capture_n

set status_seen_n [net_create status_seen_n]
set seen [spare SDFH $register_middle "status_seen_q" $status_seen_n]
dict set registers status_seen_q [$seen getName]
wire $status_capture [list [$seen findITerm D]] status_capture

set status_flag_n [net_create status_flag_n]
set flag [spare SDFH $register_middle "status_flag_q" $status_flag_n]
dict set registers status_flag_q [$flag getName]

set status_flag [net_create status_flag]
set flag_out [spare INV $register_middle "status_flag from its register" $status_flag]
wire $status_flag_n [list [$flag_out findITerm A]] status_flag_n

set status_kept [net_create status_kept]
set keep [spare OA21 $register_middle "flag and not clear" $status_kept]
wire $capture_n [list [$keep findITerm A1]] status_capture_n
wire $status_seen_n [list [$keep findITerm A2]] status_seen_n
wire $status_flag [list [$keep findITerm B]] status_flag

# The reset comes from the nearest net of the synchronizer's buffer tree
# that carries rst_n_sync rather than its complement.
set reset_point [center $flag]
set reset_net ""
set frontier [list [list [pin_net [register u_reset_sync.rst_n_sync] QN] 1]]
while {[llength $frontier]} {
  set next {}
  foreach pair $frontier {
    lassign $pair net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {!$inverted} {
        set reach [distance $reset_point [center $inst]]
        if {$reset_net eq "" || $reach < $reset_reach} {
          set reset_net $net
          set reset_reach $reach
        }
      }
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
        lappend next [list [[output_of $inst] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      }
    }
  }
  set frontier $next
}

set status_flag_next [net_create status_flag_next]
set update [spare OA21 $register_middle "next flag with reset" $status_flag_next]
wire $stall_any [list [$update findITerm A1]] stall_any
wire $status_kept [list [$update findITerm A2]] status_kept
wire $reset_net [list [$update findITerm B]] rst_n_sync
wire $status_flag_next [list [$flag findITerm D]] status_flag_next

wire $status_flag [dict get $hooks $status_tie] status_reserved

# Scan

# The six new registers are scan flops and join the chains, each into a
# different chain of the shorter length, so that the chains stay within one
# flop of each other. A flop goes in at the end of the hop into the chain
# flop nearest to it: it takes over that flop's scan input, its output, which
# it drives anyway, becomes that flop's scan input, and its scan enable joins
# that flop's.
set change "scan"
proc scan_walk {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set out [[output_of $inst] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_walk $out]
      }
    }
  }
  return $found
}

# A chain's flops before its lockup latch are the clk flops it may take.
set chains {}
set clk_parts {}
for {set i 0} {$i < 16} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set chain {}
  set clk_part {}
  set in_clk 1
  while 1 {
    set next [scan_walk $net]
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    if {[string match scan_lockup_* [$inst getName]]} {
      set in_clk 0
    } else {
      lappend chain $inst
      if {$in_clk} {
        lappend clk_part $inst
      }
    }
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} break
  }
  lappend chains $chain
  lappend clk_parts $clk_part
}
set shortest [tcl::mathfunc::min {*}[lmap chain $chains { llength $chain }]]
set open_chains {}
for {set i 0} {$i < 16} {incr i} {
  if {[llength [lindex $chains $i]] == $shortest} {
    lappend open_chains $i
  }
}
if {[llength $open_chains] < [dict size $registers]} {
  error "bstep: [llength $open_chains] chains of $shortest flops for [dict size $registers] new scan flops"
}

set scan_joins {}
dict for {register name} $registers {
  set flop [$block findInst $name]
  set best ""
  foreach i $open_chains {
    foreach inst [lindex $clk_parts $i] {
      set reach [distance [center $flop] [center $inst]]
      if {$best eq "" || $reach < $best_reach} {
        set best $inst
        set best_reach $reach
        set best_chain $i
      }
    }
  }
  set scan_in [[$best findITerm SI] getNet]
  set scan_out [[output_of $flop] getNet]
  attach [$flop findITerm SI] $scan_in
  attach [$flop findITerm SE] [[$best findITerm SE] getNet]
  attach [$best findITerm SI] $scan_out
  lappend attached [list $scan_out [$best findITerm SI] "scan into [$best getName]"]
  set open_chains [lsearch -all -inline -not -exact $open_chains $best_chain]
  lappend scan_joins [list $name $register $best_chain [$best getName] [format %.1f $best_reach]]
  puts "bstep: $name ($register) joins chain $best_chain before [$best getName], [format %.1f $best_reach] um away"
}

# Hook ties

# The hooks' tie cells stay in place with their outputs open, as spares do.
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[output_of $inst] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    attach [output_of $inst] NULL
    odb::dbNet_destroy $net
  }
}

# Routing

# Nets whose pins changed since the last route lose their wires and are
# routed again. The rest keep theirs.
proc route_changed {round} {
  set pins [pin_lists]
  set changed 0
  dict for {name list} $pins {
    if {[dict exists $::pins_routed $name] && [dict get $::pins_routed $name] eq $list} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $name $round
    incr changed
  }
  set ::pins_routed $pins
  puts "bstep: round $round, $changed nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::out/bstep_drc_$round.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
set rerouted {}
route_changed 1
extracted

# Hold on the new paths

# The loads that each net took are timed together, through each load, in
# every scene. Where hold falls short of HOLD_MARGIN, as on the crossings
# between clk and ctl_clk, spare buffers go in series in front of those
# loads, one for each 15 ps missing and at most three a round, and the
# changed nets are routed again.
proc load_groups {} {
  set labels {}
  set loads {}
  foreach entry $::attached {
    lassign $entry net iterm label
    if {[$iterm getNet] ne $net} continue
    if {[dict exists $::created [$net getName]]} {
      set label [$net getName]
    }
    if {![dict exists $labels [$net getName]]} {
      dict set labels [$net getName] $label
    }
    dict lappend loads [$net getName] $iterm
  }
  set groups {}
  dict for {name iterms} $loads {
    dict set groups $name [list [dict get $labels $name] $iterms]
  }
  return $groups
}

proc worst_through {iterms side} {
  set worst 1e30
  set worst_scene ""
  foreach iterm $iterms {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach scene $::scenes {
      set path [lindex [find_timing_paths -through $pin -path_delay $side -scene $scene -group_path_count 1] 0]
      if {$path ne "" && [get_property $path slack] < $worst} {
        set worst [get_property $path slack]
        set worst_scene $scene
      }
    }
  }
  list $worst $worst_scene
}

proc delay {net iterms label} {
  set target [middle [lmap iterm $iterms { center [$iterm getInst] }]]
  regsub {_delay_\d+$} $label {} label
  incr ::delays
  set next [net_create ${label}_delay_$::delays]
  set buffer [spare $::buffer_kinds $target "hold delay of $label" $next]
  attach [buffer_input $buffer] $net
  lappend ::attached [list $net [buffer_input $buffer] $label]
  foreach iterm $iterms {
    attach $iterm $next
    lappend ::attached [list $next $iterm $label]
  }
}
set delays 0
set change "hold"
set hold_margin $::env(HOLD_MARGIN)

for {set round 2} {$round <= 6} {incr round} {
  set groups [load_groups]
  set short {}
  dict for {name group} $groups {
    lassign $group label iterms
    lassign [worst_through $iterms min] slack scene
    if {$slack < $hold_margin} {
      dict set short $name [expr {min(3, int(ceil(($hold_margin - $slack) / 15.0)))}]
      puts [format "bstep: hold %.1f ps in %s through the loads of %s" $slack $scene $label]
    }
  }
  if {![dict size $short]} break

  # A short group behind another one, through gates alone, waits for the
  # next round, since the delay in front of the other one reaches it too.
  set feeding {}
  dict for {name group} $groups {
    foreach iterm [lindex $group 1] {
      dict lappend feeding [[$iterm getInst] getName] $name
    }
  }
  set first {}
  dict for {name count} $short {
    set queue [list $name]
    set visited {}
    set behind 0
    while {[llength $queue]} {
      set queue [lassign $queue current]
      set driver [[driver_of [$block findNet $current]] getInst]
      if {[[$driver getMaster] isSequential] || ![dict exists $feeding [$driver getName]]} continue
      foreach upstream [dict get $feeding [$driver getName]] {
        if {$upstream in $visited} continue
        lappend visited $upstream
        if {[dict exists $short $upstream]} {
          set behind 1
        }
        lappend queue $upstream
      }
    }
    if {!$behind} {
      dict set first $name $count
    }
  }

  global_route -start_incremental
  dict for {name count} $first {
    lassign [dict get $groups $name] label iterms
    for {set k 0} {$k < $count} {incr k} {
      delay [[lindex $iterms 0] getNet] $iterms $label
    }
  }
  route_changed $round
  extracted
}

# Checks

check_placement -verbose
drt::check_drc -output_file $out/drc.rpt
set markers 0
if {[file exists $out/drc.rpt]} {
  set file [open $out/drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $file
}
puts "bstep: $markers DRC markers"
if {$markers} {
  error "bstep: $markers DRC markers in $out/drc.rpt"
}

set wires_after [wire_signatures]
set moved {}
dict for {name signature} $wires_before {
  if {![dict exists $rerouted $name] && [dict exists $wires_after $name] && [dict get $wires_after $name] ne $signature} {
    lappend moved $name
  }
}
puts "bstep: [llength $moved] nets outside the change have other wires: [lrange $moved 0 19]"

# Layout

# Extraction drops the router's patches, so the layout is written first.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db $out/evs.odb
write_def $out/evs.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $out/evs.v
write_sdc -mode func $out/evs_func.sdc
write_sdc -mode shift $out/evs_shift.sdc

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/evs.spef
read_spef $out/evs.spef
file delete $out/extracted.spef
set after [scene_slacks]

source [file join $flow_dir final_reports.tcl]

# Spare usage

set report [open $out/spares.rpt w]
puts $report "spares taken, with the distance (um, Manhattan) from the point that each serves"
puts $report ""
set columns "%-22s %-20s %-9s %8s  %-30s %-12s %s"
puts $report [format $columns spare cell cluster "um" net change purpose]
foreach entry $usage {
  puts $report [format $columns {*}$entry]
}
puts $report ""
puts $report "new scan flops, each before a flop of its chain"
foreach entry $scan_joins {
  puts $report [format "%-22s %-34s chain %2d  before %s, %s um" {*}$entry]
}
puts $report ""
puts $report "free spares by cluster"
set clusters {}
foreach entry $spares {
  lassign $entry inst kind cluster
  if {![dict exists $clusters $cluster]} {
    dict set clusters $cluster {}
  }
  if {[[output_of $inst] getNet] eq "NULL"} {
    dict lappend clusters $cluster $kind
  }
}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set kinds [dict get $clusters $cluster]
  puts $report [format "%-10s %2d  %s" $cluster [llength $kinds] [join $kinds " "]]
}
close $report

# The RTL's new registers and the spare flops that hold them, with the
# same polarity
set file [open $out/registers.txt w]
dict for {name inst} $registers {
  puts $file "$name $inst"
}
close $file

# Summary

set summary [open $out/summary.rpt a]
puts $summary ""
puts $summary [format "%-30s %10s %10s" "B-step ECO (ps)" before after]
foreach scene $scenes {
  foreach side {setup hold} index {0 1} {
    puts $summary [format "%-30s %10.1f %10.1f" "$scene $side WNS" \
      [lindex [dict get $before $scene] $index] [lindex [dict get $after $scene] $index]]
  }
}
foreach label {"slew violations" "capacitance violations"} index {0 1} {
  puts $summary [format "%-30s %10d %10d" $label [lindex [dict get $before limits] $index] [lindex [dict get $after limits] $index]]
}
puts $summary ""
puts $summary [format "%-34s %8s %-12s %8s %s" "new loads, by net" "setup" "scene" "hold" "scene"]
dict for {name group} [load_groups] {
  lassign $group label iterms
  lassign [worst_through $iterms max] setup setup_scene
  lassign [worst_through $iterms min] hold hold_scene
  puts $summary [format "%-34s %8.1f %-12s %8.1f %s" $label $setup $setup_scene $hold $hold_scene]
}
puts $summary ""
puts $summary [format "%-30s %d" "spares used" [llength $usage]]
puts $summary [format "%-30s %d" "nets routed again" [dict size $rerouted]]
puts $summary [format "%-30s %d %s" "other nets with new wires" [llength $moved] [lrange $moved 0 9]]
close $summary
puts [exec cat $out/summary.rpt]
