# Scan stitching by location: 16 balanced chains, each a lane of flops that
# runs north from its scan_in pin and back south to its scan_out pin

set block [ord::get_db_block]
set chain_count 16

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flops by clock

# Spare flops stay out of the chains. Every other scan flop belongs to clk or
# ctl_clk; one that belongs to neither stops the run.
proc domain_flops {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R" && ![string match spare_* $name]} {
      lappend flops $inst
    }
  }
  return [lsort -unique $flops]
}
set clk_flops [domain_flops clk]
set ctl_flops [domain_flops ctl_clk]

set all_scan 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R" && ![string match spare_* [$inst getName]]} {
    incr all_scan
  }
}
if {$all_scan != [llength $clk_flops] + [llength $ctl_flops]} {
  error "scan stitch: $all_scan scan flops, but [llength $clk_flops] on clk and [llength $ctl_flops] on ctl_clk"
}

# Synchronizer first stages

# A first stage takes a reset pin straight or through buffers. No chain ends
# on one, so that its output, which can be metastable, never drives a pin.
set first_stages {}
foreach port {rst_n ctl_rst_n} {
  set frontier [list [[$block findBTerm $port] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend first_stages $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
}
puts "scan stitch: [llength $first_stages] synchronizer first stages"

# Chain lengths and lanes

# Chains are balanced to within one flop. The clk flops come first, so at
# most one chain holds both clocks, with a lockup latch at the change.
set total [expr {[llength $clk_flops] + [llength $ctl_flops]}]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend lengths [expr {$base + ($i < $extra)}]
}

set clk_left [llength $clk_flops]
set clk_shares {}
set ctl_shares {}
foreach length $lengths {
  set clk_share [expr {min($length, $clk_left)}]
  lappend clk_shares $clk_share
  lappend ctl_shares [expr {$length - $clk_share}]
  set clk_left [expr {$clk_left - $clk_share}]
}

# Cut flops, sorted along the edge of the scan pins, into lanes of the given
# sizes; each lane goes away from that edge along its first half and back
# along its second. With the pins on the south edge, lanes are cut west to
# east and go north, with them on the west edge, south to north and go east.
proc by_place {flops index {order -increasing}} {
  set keyed [lmap inst $flops { list {*}[$inst getLocation] $inst }]
  lmap item [lsort -integer -index $index $order $keyed] { lindex $item 2 }
}

set scan_pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set die [$block getDieArea]
if {[$scan_pin_box yMin] == [$die yMin] || [$scan_pin_box yMax] == [$die yMax]} {
  set cut_axis 0
} else {
  set cut_axis 1
}
set along_axis [expr {1 - $cut_axis}]

proc lanes {flops shares} {
  global cut_axis along_axis
  set sorted [by_place $flops $cut_axis]
  set lanes {}
  set start 0
  foreach share $shares {
    set lane [by_place [lrange $sorted $start [expr {$start + $share - 1}]] $cut_axis]
    incr start $share
    set half [expr {($share + 1) / 2}]
    set up [by_place [lrange $lane 0 [expr {$half - 1}]] $along_axis]
    set down [by_place [lrange $lane $half end] $along_axis -decreasing]
    lappend lanes [concat $up $down]
  }
  return $lanes
}
set clk_lanes [lanes $clk_flops $clk_shares]
set ctl_lanes [lanes $ctl_flops $ctl_shares]

# The floorplan puts the pin pairs in chain order along their edge, so lane i
# starts and ends near its own pins.

# Stitching

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set chain_report {}
for {set i 0} {$i < $chain_count} {incr i} {
  set clk_part [lindex $clk_lanes $i]
  set ctl_part [lindex $ctl_lanes $i]
  set chain [concat $clk_part $ctl_part]
  if {[lindex $chain end] in $first_stages} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }

  # scan input
  set in_net [[$block findBTerm "scan_in\[$i\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$i\]"]
    [$block findBTerm "scan_in\[$i\]"] connect $in_net
  }
  set previous_net $in_net

  set position 0
  foreach inst $chain {
    if {$position == [llength $clk_part] && [llength $clk_part] && [llength $ctl_part]} {
      # The lockup latch holds the last clk bit through the high phase of
      # clk, so the ctl_clk flop after it sees it a half period later.
      set last [lindex $chain [expr {$position - 1}]]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$i"]
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${i}_q"]
      [$latch findITerm Q] connect $previous_net
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN]
    incr position
  }

  # scan output, through the port's buffer where synthesis put one
  set out_term [$block findBTerm "scan_out\[$i\]"]
  set out_net [$out_term getNet]
  set target $out_term
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        set target [$driver findITerm A]
      }
    }
  }
  set old_net [$target getNet]
  $target disconnect
  $target connect $previous_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads [lmap iterm [$old_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} {
      foreach iterm [$old_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  lappend chain_report [llength $chain]
}
puts "scan stitch: $chain_count chains of [join [lsort -integer -unique $chain_report] { or }] flops, $lockups lockup latches"
