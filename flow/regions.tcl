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
set backlog_width 2.7
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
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
  set prefix [string range [$inst getName] 0 [string first .u_backlog [$inst getName]]]
  if {$pin_x / $pin_count > ([$box xMin] + [$box xMax]) / 2.0} {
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
