# Scan order after the clock tree: each chain is stitched again so that its
# flops follow the leaves of the clk tree, one leaf after another

# A hop from a flop on one leaf buffer to a flop on another carries the skew
# between the two leaves, and at the fast corner most such hops needed a hold
# buffer, where a hop under one leaf needs none. The chains keep their pins
# and lengths: the clk flops are cut into lanes along the scan pins' edge by
# the position of their leaf, and each lane goes away from that edge along
# one half of its leaves and back along the other. The ctl_clk tails and the
# lockup latches stay.

set block [ord::get_db_block]
set chain_count 16

# Chains as stitched

# Repair may have put buffers or inverter pairs between a flop and the next
# one's scan input, so the walk goes through both.

proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      dict set ::scan_buffers [$inst getName] $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}

set scan_buffers [dict create]
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set clk_part {}
  set ctl_part {}
  set lockup ""
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] != 1} break
    set inst [[lindex $next 0] getInst]
    if {[string match scan_lockup_* [$inst getName]]} {
      set lockup $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$lockup eq ""} {
      lappend clk_part $inst
    } else {
      lappend ctl_part $inst
    }
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains [list $clk_part $ctl_part $lockup]
}

# Synchronizer first stages end no chain, as in the first stitch.
set first_stages {}
foreach inst [$block getInsts] {
  if {[string match *rst_n_first_stage* [$inst getName]]} {
    lappend first_stages $inst
  }
}

proc same_leaf_hops {lanes} {
  set same 0
  foreach lane $lanes {
    foreach a [lrange $lane 0 end-1] b [lrange $lane 1 end] {
      if {[[$a findITerm CLK] getNet] eq [[$b findITerm CLK] getNet]} {
        incr same
      }
    }
  }
  return $same
}
set same_before [same_leaf_hops [lmap chain $chains { lindex $chain 0 }]]

# Lanes by leaf

set clk_flops {}
set shares {}
foreach chain $chains {
  lappend clk_flops {*}[lindex $chain 0]
  lappend shares [llength [lindex $chain 0]]
}

set leaves [dict create]
foreach inst $clk_flops {
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
set centers [dict create]
dict for {leaf members} $leaves {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  dict set centers $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

proc leaf_key {inst index} {
  lindex [dict get $::centers [[[$inst findITerm CLK] getNet] getName]] $index
}

# Lanes are cut along the edge of the scan pins: west to east with the pins
# on the south edge, south to north with them on the west edge.
set scan_pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set die [$block getDieArea]
if {[$scan_pin_box yMin] == [$die yMin] || [$scan_pin_box yMax] == [$die yMax]} {
  set cut_axis 0
} else {
  set cut_axis 1
}
set along_axis [expr {1 - $cut_axis}]

# Flops sorted by their leaf's place along the pin edge, then by leaf, then
# by their own place away from it
set keyed [lmap inst $clk_flops {
  list [leaf_key $inst $cut_axis] [[[$inst findITerm CLK] getNet] getName] [lindex [$inst getLocation] $along_axis] $inst
}]
set sorted [lmap item [lsort -real -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] { lindex $item 3 }]

set lanes {}
set start 0
foreach share $shares {
  set lane [lrange $sorted $start [expr {$start + $share - 1}]]
  incr start $share

  # Leaves west of the lane's middle go north, the others south; a leaf's
  # flops stay together and run in the lane's direction.
  set lane_leaves [dict create]
  foreach inst $lane {
    dict lappend lane_leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set xs [lsort -real [lmap leaf [dict keys $lane_leaves] { lindex [dict get $centers $leaf] $cut_axis }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  dict for {leaf members} $lane_leaves {
    set center [dict get $centers $leaf]
    if {[lindex $center $cut_axis] < $middle} {
      lappend up [list [lindex $center $along_axis] $members]
    } else {
      lappend down [list [lindex $center $along_axis] $members]
    }
  }
  set order {}
  foreach item [lsort -real -index 0 $up] {
    set members [lindex $item 1]
    lappend order {*}[lmap pair [lsort -integer -index 0 [lmap inst $members { list [lindex [$inst getLocation] $along_axis] $inst }]] { lindex $pair 1 }]
  }
  foreach item [lsort -real -decreasing -index 0 $down] {
    set members [lindex $item 1]
    lappend order {*}[lmap pair [lsort -integer -decreasing -index 0 [lmap inst $members { list [lindex [$inst getLocation] $along_axis] $inst }]] { lindex $pair 1 }]
  }
  lappend lanes $order
}

# Stitching again

# Every SI pin and lockup latch input is taken off its net first. Buffers
# that only drove scan inputs are removed, and so are the scan nets that the
# first stitch made and nothing loads any more.
foreach chain $chains {
  lassign $chain clk_part ctl_part lockup
  foreach inst [concat $clk_part $ctl_part] {
    [$inst findITerm SI] disconnect
  }
  if {$lockup ne ""} {
    [$lockup findITerm D] disconnect
  }
}
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed_buffers 0
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $scan_buffers {
    if {[$block findInst $name] eq "NULL"} continue
    set out [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$out getNet]
    if {$net ne "NULL" && ([$net getSigType] ne "SIGNAL" || [has_loads $net])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed_buffers
    set changed 1
  }
}

set out_of_order 0
set position 0
for {set i 0} {$i < $chain_count} {incr i} {
  lassign [lindex $chains $i] old_clk ctl_part lockup
  set clk_part [lindex $lanes $i]
  if {![llength $ctl_part] && [lindex $clk_part end] in $first_stages} {
    set clk_part [lreplace $clk_part end-1 end [lindex $clk_part end] [lindex $clk_part end-1]]
  }
  set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
  foreach inst $clk_part {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_QN"]
      [$inst findITerm QN] connect $previous
    }
  }
  if {$lockup ne ""} {
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] disconnect
    [$lockup findITerm CLK] connect [[[lindex $clk_part end] findITerm CLK] getNet]
    $lockup setLocation {*}[[lindex $clk_part end] getLocation]
    set previous [[$lockup findITerm Q] getNet]
  }
  foreach inst $ctl_part {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The scan output keeps its port buffer, now driven by the new last flop.
  set out_term [$block findBTerm "scan_out\[$i\]"]
  set target $out_term
  set out_net [$out_term getNet]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set target [[$iterm getInst] findITerm A]
      }
    }
  }
  set old_net [$target getNet]
  $target disconnect
  $target connect $previous
  if {$old_net ne "NULL" && ![has_loads $old_net]} {
    odb::dbNet_destroy $old_net
  }
}

# Scan nets of the first stitch that nothing loads now
set removed_nets 0
foreach net [$block getNets] {
  if {[string match scan_*_QN [$net getName]] && ![has_loads $net]} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

# Hops under one leaf
set hops [expr {[llength $clk_flops] - [llength $lanes]}]
puts "scan order: [dict size $leaves] clk leaves; clk hops under one leaf [same_leaf_hops $lanes] of $hops, [format %d $same_before] before; $removed_buffers buffers and $removed_nets nets of the first stitch removed"
