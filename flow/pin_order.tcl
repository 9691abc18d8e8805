# Pin order of the final layout, written as doc/pins.txt

set_thread_count $::env(PIN_THREADS)
read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Signal pins

# Each signal pin is one rectangle that touches one edge of the die.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin_order: $name has [llength $boxes] shapes, where one is expected"
  }
  set box [lindex $boxes 0]
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[llength $edges] != 1} {
    error "pin_order: $name touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
  }
  set edge [lindex $edges 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend pins [list $edge $along $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
}

# Supply pins

# The chip connects to the straps of each supply net on the highest layer
# that the supply pins reach. The pins also carry the grid's lower layers,
# which are not listed.
set shapes {}
set top 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set top [expr {max($top, [$layer getRoutingLevel])}]
      lappend shapes [list [$bterm getName] [$layer getRoutingLevel] [$layer getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set straps [lsearch -all -inline -index 1 $shapes $top]
if {![llength $straps]} {
  error "pin_order: the supply pins have no shapes"
}
set top_name [lindex $straps 0 2]

# Pin file

# West and east count from the south end, south and north from the west end.
set file [open $::env(PIN_OUT) w]
set level [expr {[info exists ::env(PIN_LEVEL)] ? $::env(PIN_LEVEL) : "evs"}]
set target [expr {[info exists ::env(PIN_TARGET)] ? $::env(PIN_TARGET) : "make pins"}]
puts $file "# Pins of $level, generated from the final layout by flow/pin_order.tcl ($target)"
puts $file "#"
puts $file "# Signal pins: edge, order along the edge (west and east counted from the south"
puts $file "# end, south and north from the west end), name, direction, layer, and the"
puts $file "# centre of the pin shape in um from the lower left corner of the block."
puts $file ""
puts $file [format "%-6s %5s  %-22s %-9s %-5s %8s %8s" edge order pin direction layer x y]
foreach edge {west east south north} {
  set order 0
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name direction layer x y
    puts $file [format "%-6s %5d  %-22s %-9s %-5s %8s %8s" $edge [incr order] $name $direction $layer [microns $x] [microns $y]]
  }
}
puts $file ""
puts $file "# Supply straps on $top_name: net, centre and width in x, and the span in y, in um."
puts $file ""
puts $file [format "%-6s %-5s %8s %8s %8s %8s" net layer x width "y low" "y high"]
foreach strap [lsort -integer -index 3 $straps] {
  lassign $strap net level layer x_low x_high y_low y_high
  puts $file [format "%-6s %-5s %8s %8s %8s %8s" $net $layer [microns [expr {($x_low + $x_high) / 2.0}]] \
    [microns [expr {$x_high - $x_low}]] [microns $y_low] [microns $y_high]]
}
close $file

puts "pin_order: [llength $pins] signal pins and [llength $straps] supply straps in $::env(PIN_OUT)"
