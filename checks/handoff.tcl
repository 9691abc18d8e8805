# Read-back of the hand-off views. The flat session times the routed block on
# its parasitics, and the model session reads the views as chip integration
# would, checks the pins against doc/pins.txt and every shape against the
# outline, and compares the port timing.

set_thread_count $::env(HANDOFF_THREADS)
source [file join [file dirname [info script]] .. flow kit.tcl]
set role $::env(HANDOFF_ROLE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set out $::env(HANDOFF_OUT)
set label "handoff-check $corner"

# Port constraints

# Both sessions take the clocks, case analysis, derates, loads and false paths
# of the hand-off SDC, and time every port against its clock with no delay
# outside, so that a port's slack is the margin that the block itself leaves.
# Uncertainty and the outside budgets are the chip's. The resets have no port
# delay in the SDC, and the model times them as inputs of their clock.
set reset_clocks {rst_n clk ctl_rst_n ctl_clk}

proc apply_port_constraints {sdc} {
  set file [open $sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set port_clocks $::reset_clocks
  set clock_ports {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> side clock port]} {
      dict set port_clocks $port $clock
      continue
    }
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> port]} {
      lappend clock_ports $port
    }
    if {[lindex [split $line] 0] ni {create_clock set_propagated_clock set_case_analysis set_timing_derate set_load set_false_path}} continue

    # The model session has no macro cells, whose derates then match nothing.
    if {[regexp {get_lib_cells \{([^\}]+)\}} $line -> cells] && ![llength [get_lib_cells -quiet $cells]]} continue
    uplevel #0 $line
  }
  set timed {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || ![dict exists $port_clocks $name]} continue
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock [dict get $port_clocks $name] $port
    } else {
      set_output_delay 0 -clock [dict get $port_clocks $name] $port
    }
    dict set timed $name [dict get $port_clocks $name]
  }
  return $timed
}

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 10] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return -
  }
  format %.2f $worst
}

# Earliest and latest arrival of the clock's rising edge at the register
# clock pins, from the first summary line of the report
proc clock_latency {clock args} {
  with_output_to_variable text {report_clock_latency -clocks $clock -digits 2 {*}$args}
  if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $text -> early late]} {
    error "handoff: no latency of $clock in the report"
  }
  list $early $late
}

# One line for each timed port (worst setup and hold slack) and each clock
proc port_timing {timed latency_options} {
  set rows {}
  dict for {name clock} $timed {
    set port [get_ports $name]
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    lappend rows [list port $name $direction $clock [get_property [get_clocks $clock] period] \
      [worst_slack $side $port -path_delay max] [worst_slack $side $port -path_delay min]]
  }
  foreach clock {clk ctl_clk} {
    lappend rows [list clock $clock {*}[clock_latency $clock {*}$latency_options]]
  }
  return $rows
}

if {$role eq "flat"} {

  # Flat block

  set tag [dict get {slow SS typical TT fast FF} $corner]
  read_kit_lef
  read_kit_liberty $tag
  read_db $views/evs.odb
  set timed [apply_port_constraints $views/evs_func.sdc]
  read_spef $views/evs.spef

  set file [open $out/flat_$corner.txt w]
  foreach row [port_timing $timed {}] {
    puts $file $row
  }
  close $file
  puts "$label: flat timing of [dict size $timed] ports in $out/flat_$corner.txt"
  exit
}

# Model session: the kit's technology, the block's LEF and its Liberty

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)
read_liberty $views/evs_$corner.lib

set master [[ord::get_db] findMaster evs]
if {$master eq "NULL"} {
  error "handoff: $::env(HANDOFF_LEF) has no macro evs"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Pin list

set listed {}
set listed_straps {}
set file [open $::env(HANDOFF_PINS)]
foreach line [split [read $file] \n] {
  if {[string match #* $line] || ![llength $line] || [lindex $line 0] in {edge net}} continue
  if {[llength $line] == 7} {
    lassign $line edge order name direction layer x y
    dict set listed $name [list $edge $order $direction $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  } elseif {[llength $line] == 6} {
    lassign $line net layer x width low high
    lappend listed_straps [list $net $layer {*}[lmap value [list $x $width $low $high] { expr {round($value * $dbu)} }]]
  } else {
    error "handoff: cannot read the line '$line' of $::env(HANDOFF_PINS)"
  }
}
close $file
if {![dict size $listed] || ![llength $listed_straps]} {
  error "handoff: $::env(HANDOFF_PINS) lists no signal pins or no supply straps"
}

# LEF pins against the list

# Edge, direction, layer and centre must be those of the list, and so must the
# order along each edge and the supply straps on the list's layer.
set width [$master getWidth]
set height [$master getHeight]
set strap_layer [lindex $listed_straps 0 1]
set model_pins [lmap pin [get_lib_pins -quiet evs/*] { get_name $pin }]
set faults {}
set found {}
set straps {}
set seen {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne $strap_layer} continue
      lappend straps [list $name $strap_layer [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {[$box xMax] - [$box xMin]}] [$box yMin] [$box yMax]]
    }
    continue
  }
  lappend seen $name
  if {$name ni $model_pins} {
    lappend faults "$name is in the LEF and not in the Liberty model"
  }
  if {![dict exists $listed $name]} {
    lappend faults "$name is in the LEF and not in the pin list"
    continue
  }
  if {[llength $boxes] != 1} {
    lappend faults "$name has [llength $boxes] shapes in the LEF"
    continue
  }
  set box [lindex $boxes 0]
  set edge none
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == $height} {
    set edge north
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set direction [string tolower [$mterm getIoType]]
  set layer [[$box getTechLayer] getName]
  lassign [dict get $listed $name] listed_edge order listed_direction listed_layer listed_x listed_y
  if {$edge ne $listed_edge || $direction ne $listed_direction || $layer ne $listed_layer
      || abs($x - $listed_x) > 1 || abs($y - $listed_y) > 1} {
    lappend faults "$name is $direction on the $edge edge, $layer at ([microns $x], [microns $y]) in the LEF, and\
      $listed_direction on the $listed_edge edge, $listed_layer at ([microns $listed_x], [microns $listed_y]) in the list"
  }
  lappend found [list $edge [expr {$edge in {west east} ? $y : $x}] $name]
}
foreach name [dict keys $listed] {
  if {$name ni $seen} {
    lappend faults "$name is in the pin list and not in the LEF"
  }
}
foreach edge {west east south north} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $found $edge]] {
    set name [lindex $pin 2]
    set listed_order [lindex [dict get $listed $name] 1]
    if {[incr order] != $listed_order} {
      lappend faults "$name is number $order on the $edge edge in the LEF, and $listed_order in the list"
    }
  }
}
foreach strap $straps {
  if {$strap ni $listed_straps} {
    lappend faults "a [lindex $strap 0] strap at x [microns [lindex $strap 2]] is in the LEF and not in the list"
  }
}
foreach strap $listed_straps {
  if {$strap ni $straps} {
    lappend faults "a [lindex $strap 0] strap at x [microns [lindex $strap 2]] is in the list and not in the LEF"
  }
}

set report [open $out/$corner.rpt w]
if {[llength $faults]} {
  puts $report "$label: pins: [llength $faults] disagreements between [file tail $::env(HANDOFF_LEF)] and the pin list  FAIL"
  foreach fault $faults {
    puts $report "  $fault"
  }
} else {
  puts $report "$label: pins: [llength $found] signal pins and [llength $straps] $strap_layer supply straps agree with the pin list  PASS"
}

# Shapes against the outline

# Every pin and blockage shape of the abstract must lie inside the block's
# size. Chip-level LEF and DEF checks reject geometry beyond a macro's size,
# and a neighbour placed against the edge would meet it.
set shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list "pin [$mterm getName]" $box]
    }
  }
}
foreach box [$master getObstructions] {
  lappend shapes [list blockage $box]
}
set outside {}
foreach shape $shapes {
  lassign $shape kind box
  set layer [$box getTechLayer]
  set layer [expr {$layer eq "NULL" || $layer eq "" ? "via [[$box getTechVia] getName]" : [$layer getName]}]
  set beyond {}
  foreach {edge distance} [list west [expr {-[$box xMin]}] east [expr {[$box xMax] - $width}] \
      south [expr {-[$box yMin]}] north [expr {[$box yMax] - $height}]] {
    if {$distance > 0} {
      lappend beyond "[microns $distance] um beyond the $edge edge"
    }
  }
  if {[llength $beyond]} {
    lappend outside "$kind on $layer from ([microns [$box xMin]], [microns [$box yMin]]) to\
      ([microns [$box xMax]], [microns [$box yMax]]) reaches [join $beyond { and }]"
  }
}
set outline "[microns $width] x [microns $height] um"
if {![llength $shapes]} {
  lappend outside "the LEF has no pin or blockage shapes"
}
if {[llength $outside]} {
  puts $report "$label: outline: [llength $outside] of [llength $shapes] shapes of [file tail $::env(HANDOFF_LEF)] lie outside the $outline outline  FAIL"
  foreach fault $outside {
    puts $report "  $fault"
  }
} else {
  puts $report "$label: outline: [llength $shapes] pin and blockage shapes lie inside the $outline outline  PASS"
}

# Block as one instance

# The wrapper gives every signal pin of the block a port of the same name.
set buses {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set high -1
  regexp {^(.*)\[(\d+)\]$} [$mterm getName] -> name high
  dict set directions $name [string tolower [$mterm getIoType]]
  if {![dict exists $buses $name] || [dict get $buses $name] < $high} {
    dict set buses $name $high
  }
}
set file [open $out/readback_$corner.v w]
puts $file "module evs_readback ([join [dict keys $buses] {, }]);"
dict for {name high} $buses {
  puts $file "  [dict get $directions $name] [expr {$high >= 0 ? "\[$high:0\] " : ""}]$name;"
}
puts $file "  evs block ([join [lmap name [dict keys $buses] { string cat . $name ( $name ) }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $out/readback_$corner.v
link_design evs_readback

# The model's clock tree delays are read as latency inside the block.
set timed [apply_port_constraints $views/evs_func.sdc]
set model [port_timing $timed -include_internal_latency]

# Comparison with the flat block

# Each figure is what the block asks of the chip or gives it, in ps at the
# block's pin: an input's setup before and hold after the clock edge, an
# output's latest and earliest change after it, and the earliest and latest
# clock arrival at a register. The differences are the model's figure less
# the flat one.
proc figure {value} {
  if {$value eq "-"} {
    return -
  }
  format %.2f $value
}

proc figures {row} {
  if {[lindex $row 0] eq "clock"} {
    lassign $row kind clock early late
    return [list "$clock earliest" [figure $early] "$clock latest" [figure $late]]
  }
  lassign $row kind name direction clock period max min
  set latest [figure [expr {$max eq "-" ? "-" : $period - $max}]]
  if {$direction eq "input"} {
    return [list "input setup" $latest "input hold" [figure [expr {$min eq "-" ? "-" : -$min}]]]
  }
  list "output latest" $latest "output earliest" [figure $min]
}

set file [open $out/flat_$corner.txt]
set flat {}
foreach line [split [string trim [read $file]] \n] {
  dict set flat [lrange $line 0 1] $line
}
close $file

set compared {}
set table [open $out/ports_$corner.txt w]
puts $table [format "%-22s %-16s %10s %10s %10s" port figure model flat difference]
foreach row $model {
  set key [lrange $row 0 1]
  if {![dict exists $flat $key]} {
    error "handoff: $key is not in the flat timing"
  }
  set flat_figures [figures [dict get $flat $key]]
  foreach {kind value} [figures $row] {
    set other [dict get $flat_figures $kind]
    if {$value eq "-" && $other eq "-"} continue
    if {$value eq "-" || $other eq "-"} {
      set difference -
      set shown -
    } else {
      set difference [expr {$value - $other}]
      set shown [format %+.2f $difference]
    }
    dict lappend compared $kind [list [lindex $key 1] $value $other $difference]
    puts $table [format "%-22s %-16s %10s %10s %10s" [lindex $key 1] $kind $value $other $shown]
  }
}
close $table
if {![dict size $compared]} {
  error "handoff: no port was timed in both sessions"
}

puts $report "$label: timing of evs_$corner.lib against the flat block, model less flat in ps (reported, not judged)"
puts $report [format "  %-17s %6s %11s %10s  %-20s %9s %9s" figure ports "one session" largest port model flat]
foreach kind {"input setup" "input hold" "output latest" "output earliest" "clk earliest" "clk latest" "ctl_clk earliest" "ctl_clk latest"} {
  if {![dict exists $compared $kind]} continue
  set both {}
  set alone 0
  set worst ""
  foreach entry [dict get $compared $kind] {
    if {[lindex $entry 3] eq "-"} {
      incr alone
      continue
    }
    lappend both $entry
    if {$worst eq "" || abs([lindex $entry 3]) > abs([lindex $worst 3])} {
      set worst $entry
    }
  }
  if {$worst eq ""} {
    puts $report [format "  %-17s %6d %11d" $kind 0 $alone]
    continue
  }
  lassign $worst name value other difference
  puts $report [format "  %-17s %6d %11d %+10.2f  %-20s %9.2f %9.2f" $kind [llength $both] $alone $difference $name $value $other]
}
close $report

set file [open $out/$corner.rpt]
puts -nonewline [read $file]
close $file
if {[llength $faults]} {
  error "handoff: [llength $faults] disagreements with $::env(HANDOFF_PINS)"
}
if {[llength $outside]} {
  error "handoff: [llength $outside] shapes outside the outline"
}
