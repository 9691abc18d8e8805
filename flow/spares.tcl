# Spare cells for the metal-only B-step: clusters of gates and scan flops
# over the whole core, inputs tied low, gates kept, flops on the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core xMax]) / $dbu}]
set core_height [expr {double([$core yMax]) / $dbu}]

# Cluster content: gates for a few terms of new logic, including a flag whose
# set wins over its clear, and two flops.
set spare_gates {
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R NAND3x1_ASAP7_75t_R
}
set spare_flops {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}

# Cluster sites

# West column: beside the macro column the clusters stand every 12 um in y,
# just east of the column's keep-out, so that points over the macros at the
# west edge are within 20 um (18.6 um across and 6 um along, with room for
# legalization). Two more columns, at half and five sixths of the logic's
# width, with rows every 28 um, keep every other point within about 19 um, the
# east edge too.
proc sites_west_column {core_width core_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column_edge 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set column_edge [expr {max($column_edge, double([[$inst getBBox] xMax]) / $dbu)}]
    }
  }
  set sites {}
  set near_x [expr {$column_edge + 1.0}]
  set near_count [expr {int(ceil($core_height / 12.0))}]
  set near_start [expr {($core_height - 12.0 * ($near_count - 1)) / 2.0}]
  for {set i 0} {$i < $near_count} {incr i} {
    lappend sites [list $near_x [expr {$near_start + 12.0 * $i}]]
  }
  set logic_width [expr {$core_width - $near_x}]
  set grid_count [expr {int(ceil($core_height / 28.0))}]
  set grid_start [expr {($core_height - 28.0 * ($grid_count - 1)) / 2.0}]
  foreach fraction {0.5 0.84} {
    set x [expr {$near_x + $fraction * $logic_width}]
    for {set i 0} {$i < $grid_count} {incr i} {
      lappend sites [list $x [expr {$grid_start + 28.0 * $i}]]
    }
  }
  return $sites
}

# South row: along every macro pin edge the clusters stand every 12 um in y,
# in the backlog strip or just off the counts macro's pins, so that points
# over a back-to-back pair, 16.7 um from either pin edge, are within 20 um.
# The rest of the release 1.0 count goes in rows over the band above the
# macro row. The macros' pin sides come from flow/regions.tcl, sourced before.
proc sites_south_row {core_width core_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sites {}
  set row_top 0.0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }] x1 y1 x2 y2
    lappend boxes [list $x1 $y1 $x2 $y2]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set row_top [expr {max($row_top, $y2)}]
    }
    # west of a macro the flops take the cluster's east end, by the macro
    if {[macro_pin_side $inst] eq "east"} {
      set x [expr {$x2 + 1.0}]
      set flop_offset 0.0
    } else {
      set x [expr {$x1 - 3.7}]
      set flop_offset 2.0
    }
    set count [expr {int(ceil(($y2 - $y1) / 12.0))}]
    set start [expr {$y1 + (($y2 - $y1) - 12.0 * ($count - 1)) / 2.0}]
    for {set i 0} {$i < $count} {incr i} {
      lappend sites [list $x [expr {$start + 12.0 * $i}] $flop_offset]
    }
  }

  # a channel too wide for the clusters at its two pin edges gets a column
  # down its middle
  set row_boxes [lsort -real -index 0 [lmap box $boxes { expr {[lindex $box 1] == 0.0 ? $box : [continue]} }]]
  foreach west [lrange $row_boxes 0 end-1] east [lrange $row_boxes 1 end] {
    set gap [expr {[lindex $east 0] - [lindex $west 2]}]
    if {$gap < 34.0} continue
    set x [expr {([lindex $west 2] + [lindex $east 0]) / 2.0 - 1.5}]
    set count [expr {int(ceil($row_top / 21.0))}]
    for {set i 0} {$i < $count} {incr i} {
      lappend sites [list $x [expr {$row_top * ($i + 0.5) / $count}]]
    }
  }

  # Three rows over the band of 9, 8 and 9 clusters (for the release 1.0
  # count), at 0.22, 0.54 and 0.86 of its height, the outer clusters of a row
  # 0.4 of its pitch in from the edges. Of the regular patterns tried, this
  # reached every point within 18.9 um before legalization.
  set left [expr {$::env(SPARE_CLUSTERS) - [llength $sites]}]
  set outer [expr {int(ceil($left / 3.0))}]
  foreach count [list $outer [expr {$left - 2 * $outer}] $outer] fraction {0.22 0.54 0.86} {
    set y [expr {$row_top + ($core_height - $row_top) * $fraction}]
    set inset [expr {0.4 * $core_width / $count}]
    for {set i 0} {$i < $count} {incr i} {
      set x [expr {$inset + ($core_width - 2.0 * $inset) * $i / ($count - 1)}]
      # off any macro, to the nearer side
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - 3.5 && $x < $x2 + 1.0 && $y > $y1 - 1.0 && $y < $y2 + 1.0} {
          set x [expr {$x - $x1 < $x2 - $x ? $x1 - 3.5 : $x2 + 1.0}]
        }
      }
      lappend sites [list $x $y]
    }
  }
  return $sites
}

set sites [sites_$::env(MACRO_ARRANGEMENT) $core_width $core_height]

# Tied inputs and clock

set clock_net [[$block findBTerm clk] getNet]

proc spare_create {master name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set kept {}
set index 0
foreach site $sites {
  lassign $site x y flop_offset
  if {$flop_offset eq ""} {
    set flop_offset 0.0
  }
  set tie [spare_create TIELOx1_ASAP7_75t_R spare_${index}_tie [expr {$x + 2.5}] $y]
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L] connect $low
  lappend kept $tie

  set gate_index 0
  foreach master $spare_gates {
    set row [expr {$gate_index % 2}]
    set column [expr {$gate_index / 2}]
    set inst [spare_create $master spare_${index}_gate_$gate_index [expr {$x + 0.5 * $column}] [expr {$y + 0.27 * $row}]]
    incr gate_index
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        $iterm connect $low
      }
    }
    lappend kept $inst
  }

  set flop_index 0
  foreach master $spare_flops {
    set inst [spare_create $master spare_${index}_flop_$flop_index [expr {$x + $flop_offset}] [expr {$y + 0.27 * ($flop_index + 2)}]]
    foreach pin {D SI SE} {
      [$inst findITerm $pin] connect $low
    }
    [$inst findITerm CLK] connect $clock_net
    incr flop_index
  }
  incr index
}

# Spare flops beside the register block

# The register block is where the ctl_clk flops stand. Four more clk flops
# there serve the B-step's status flag.
set register_x 0.0
set register_y 0.0
set register_count 0
foreach cell [all_registers -clock ctl_clk -cells] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  set location [$inst getLocation]
  set register_x [expr {$register_x + [lindex $location 0]}]
  set register_y [expr {$register_y + [lindex $location 1]}]
  incr register_count
}
if {$register_count} {
  set x [expr {$register_x / $register_count / $dbu}]
  set y [expr {$register_y / $register_count / $dbu}]
  set tie [spare_create TIELOx1_ASAP7_75t_R spare_registers_tie $x $y]
  set low [odb::dbNet_create $block spare_registers_low]
  [$tie findITerm L] connect $low
  lappend kept $tie
  for {set i 0} {$i < 4} {incr i} {
    set inst [spare_create SDFHx1_ASAP7_75t_R spare_registers_flop_$i $x [expr {$y + 0.27 * ($i + 1)}]]
    foreach pin {D SI SE} {
      [$inst findITerm $pin] connect $low
    }
    [$inst findITerm CLK] connect $clock_net
  }
}

# Spares in a backlog strip join its region, since legalization keeps every
# other cell out of it.
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {![string match spare_* [$inst getName]]} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}

# Gates and ties are kept; flops stay free for the tree builder.
set_dont_touch [lmap inst $kept { $inst getName }]

set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts "spares: $index clusters, [format %.1f $spare_area] um2"
