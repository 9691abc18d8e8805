# Pins

# Every signal pin keeps its place in the block's pin list, which chip
# integration has held since release 1.0. The pin placer made that list from
# side constraints: west ingress in the mid-height gap, east ingress and issue
# at mid-height, and the register port, clocks, resets and scan pairs along
# the south edge. Without the edge rows of release 1.0 it would have moved 427
# of the 483 pins.
set pin_list [file join $flow_dir .. doc pins.txt]
set file [open $pin_list]
set placed 0
foreach line [split [read $file] \n] {
  if {![regexp {^(west|east|south|north)\s+\d+\s+(\S+)\s+\S+\s+(M\d)\s+(\S+)\s+(\S+)$} $line -> edge name layer x y]} continue
  set size [expr {$edge in {west east} ? {0.084 0.024} : {0.024 0.084}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  incr placed
}
close $file

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports not in $pin_list, such as [lrange $unplaced 0 4]"
}
puts "pins: $placed signal pins placed from the pin list"
