# Pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# From the pin list

# Every signal pin of the 5:1 block keeps its place in the block's pin list,
# which chip integration has held since release 1.0. The pin placer made that
# list from side constraints: west ingress in the mid-height gap, east ingress
# and issue at mid-height, and the register port, clocks, resets and scan
# pairs along the south edge. Without the edge rows of release 1.0 it would
# have moved 427 of the 483 pins.
proc pins_from_list {pin_list} {
  set file [open $pin_list]
  set placed 0
  foreach line [split [read $file] \n] {
    if {![regexp {^(west|east|south|north)\s+\d+\s+(\S+)\s+\S+\s+(M\d)\s+(\S+)\s+(\S+)$} $line -> edge name layer x y]} continue
    set size [expr {$edge in {west east} ? {0.084 0.024} : {0.024 0.084}}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr placed
  }
  close $file
  return $placed
}

# By side

# Each side's ports go in the order of PINS_<SIDE>'s patterns, west to east or
# south to north, on every other track of M5 (south, north) or M4 (west,
# east), in a window centred where the side's logic is: the middle of the
# macro channel that holds the mid-width for the south edge, mid-width for the
# north and mid-height for the west and east. Tracks under a supply strap of
# that layer are skipped.
proc side_ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc strap_spans {layer_name vertical} {
  set block [ord::get_db_block]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
        if {$vertical} {
          lappend spans [list [$wire xMin] [$wire xMax]]
        } else {
          lappend spans [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }
  return $spans
}

proc side_window_centre {side} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  if {$side ne "south"} {
    if {$side eq "north"} {
      return $middle_x
    }
    return [expr {([$die yMin] + [$die yMax]) / 2}]
  }
  set low [$die xMin]
  set high [$die xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] != [$die yMin]} continue
    if {[$box xMax] <= $middle_x} {
      set low [expr {max($low, [$box xMax])}]
    } elseif {[$box xMin] >= $middle_x} {
      set high [expr {min($high, [$box xMin])}]
    } else {
      error "pins: a macro on the south edge covers mid-width"
    }
  }
  return [expr {($low + $high) / 2}]
}

proc pins_on_side {side patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names [side_ports $patterns]
  set vertical [expr {$side in {south north}}]
  set layer [expr {$vertical ? "M5" : "M4"}]
  set pitch [expr {int(round(0.048 * $dbu))}]
  set offset [expr {int(round(0.012 * $dbu))}]
  set half_width [expr {int(round(0.012 * $dbu))}]
  set spans [strap_spans $layer $vertical]
  set centre [side_window_centre $side]

  # the nearest free tracks to the centre, every other one
  set limit [expr {$vertical ? [$die xMax] : [$die yMax]}]
  set centre_track [expr {($centre - $offset) / $pitch}]
  set free {}
  for {set track [expr {$centre_track % 2}]} {$offset + $track * $pitch < $limit - $pitch} {incr track 2} {
    set position [expr {$offset + $track * $pitch}]
    if {$position < $pitch} continue
    set blocked 0
    foreach span $spans {
      lassign $span low high
      if {$position + $half_width + $pitch / 2 > $low && $position - $half_width - $pitch / 2 < $high} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free [list [expr {abs($position - $centre)}] $position]
    }
  }
  if {[llength $free] < [llength $names]} {
    error "pins: the $side edge has [llength $free] free tracks for [llength $names] pins"
  }
  set tracks [lsort -integer [lmap item [lrange [lsort -integer -index 0 $free] 0 [expr {[llength $names] - 1}]] { lindex $item 1 }]]

  set depth 0.042
  foreach name $names position $tracks {
    set along [expr {double($position) / $dbu}]
    switch $side {
      south { set location [list $along $depth] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu - $depth}]] }
      west { set location [list $depth $along] }
      east { set location [list [expr {double([$die xMax]) / $dbu - $depth}] $along] }
    }
    set size [expr {$vertical ? {0.024 0.084} : {0.084 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
  puts "pins: [llength $names] on the $side edge, [format %.3f [expr {double([lindex $tracks 0]) / $dbu}]] to [format %.3f [expr {double([lindex $tracks end]) / $dbu}]] um"
  return [llength $names]
}

if {[info exists ::env(PIN_LIST)] && $::env(PIN_LIST) ne ""} {
  set pin_list [file join $flow_dir .. $::env(PIN_LIST)]
  set placed [pins_from_list $pin_list]
  set source "the pin list"
} else {
  set placed 0
  foreach side {south north west east} {
    set variable PINS_[string toupper $side]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      incr placed [pins_on_side $side $::env($variable)]
    }
  }
  set source "the side lists"
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports not in $source, such as [lrange $unplaced 0 4]"
}
puts "pins: $placed signal pins placed from $source"
