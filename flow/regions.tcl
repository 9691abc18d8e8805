# Placement regions: each backlog controller's registers beside its macro.
# The placer keeps every other cell out of a region, so each box is sized for
# its own registers alone.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core xMax]) / $dbu}]
set core_height [expr {double([$core yMax]) / $dbu}]
set middle [expr {$core_height / 2.0}]

proc region_create {name box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] [expr {int($x2 * $dbu)}] [expr {int($y2 * $dbu)}]
  return [odb::dbGroup_create $region $name]
}

proc region_fill {group prefix} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "region [$group getName]: no instance begins with $prefix"
  }
  return $count
}

# Backlog controllers

# The macro's address, data and capture registers (about 125 flops of 1.35 um)
# go in a 2.7 um strip along its pin edge, the height of the macro: one or two
# flops a row, within 4 um of the pins. The pin edge is the side on which the
# macro's signal pins lie, as placed.
proc macro_pin_side {inst} {
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set pin_x [expr {$pin_x + $x}]
      incr pin_count
    }
  }
  if {!$pin_count} {
    error "region: no signal pin on [$inst getName]"
  }
  set box [$inst getBBox]
  expr {$pin_x / $pin_count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}
}

set backlog_width 2.7
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  set prefix [string range [$inst getName] 0 [string first .u_backlog [$inst getName]]]
  if {[macro_pin_side $inst] eq "east"} {
    set x1 [expr {double([$box xMax]) / $dbu + 1.0}]
  } else {
    set x1 [expr {double([$box xMin]) / $dbu - 1.0 - $backlog_width}]
  }
  set y1 [expr {double([$box yMin]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  set group [region_create "backlog_[llength [$block getRegions]]" [list $x1 $y1 [expr {$x1 + $backlog_width}] $y2]]
  set count [region_fill $group $prefix]
  puts "region [$group getName]: $count cells beside [$inst getName]"
}

# Ingress skids

# With SKID_BOXES set, each skid's registers go in a box of their own, at half
# density: the three south skids side by side at mid-width just above the macro
# row, the feedback skid at mid-width 14 um below the north edge, where the
# issue registers stand. Left free in the 2:1 outline, every skid entry's
# registers spread 55 to 64 um between their pins and slot control, and the
# tree put two or three buffer levels under each entry's clock gate.
if {[info exists ::env(SKID_BOXES)] && $::env(SKID_BOXES)} {
  set row_top 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set row_top [expr {max($row_top, double([$box yMax]) / $dbu)}]
    }
  }
  set box_height 14.0
  set skid_boxes {}
  foreach port {1 0 2} {
    set area 0.0
    foreach inst [$block getInsts] {
      if {[string first "g_ingress\\\[$port\\\].u_ingress." [$inst getName]] == 0} {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }
    lappend skid_boxes [list $port [expr {2.0 * $area / $box_height}]]
  }
  set total 0.0
  foreach item $skid_boxes {
    set total [expr {$total + [lindex $item 1]}]
  }
  set x [expr {$core_width / 2.0 - $total / 2.0}]
  set y1 [expr {$row_top + 1.0}]
  foreach item $skid_boxes {
    lassign $item port width
    set group [region_create "skid_$port" [list $x $y1 [expr {$x + $width}] [expr {$y1 + $box_height}]]]
    set count [region_fill $group "g_ingress\\\[$port\\\].u_ingress."]
    puts "region [$group getName]: $count cells, x [format %.1f $x] to [format %.1f [expr {$x + $width}]] um"
    set x [expr {$x + $width}]
  }

  set area 0.0
  foreach inst [$block getInsts] {
    if {[string first "g_ingress\\\[3\\\].u_ingress." [$inst getName]] == 0} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set width [expr {2.0 * $area / $box_height}]
  set x [expr {$core_width / 2.0 - $width / 2.0}]
  set y2 [expr {$core_height - 14.0}]
  set group [region_create "skid_3" [list $x [expr {$y2 - $box_height}] [expr {$x + $width}] $y2]]
  set count [region_fill $group "g_ingress\\\[3\\\].u_ingress."]
  puts "region [$group getName]: $count cells, x [format %.1f $x] to [format %.1f [expr {$x + $width}]] um"
}
