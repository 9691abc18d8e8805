# Power of a routed layout at the typical corner, with the switching activity
# of one window of a testbench run on its netlist

set_thread_count $::env(POWER_THREADS)
source [file join [file dirname [info script]] kit.tcl]
read_kit_lef
read_kit_liberty TT

read_db $::env(FLOW_IN)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
read_saif -scope evs_tb/dut $::env(POWER_SAIF)

# Annotation

# Pins of the clock tree above the clock gates take the clock's own activity,
# which is what they see in the run. Every other signal pin must have the
# run's activity, or the figure rests on the timer's guesses.
set pins 0
set annotated 0
set missing {}
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}} continue
    if {![llength [get_nets -quiet -of_objects $pin]]} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] in {saif clock}} {
      incr annotated
    } elseif {[llength $missing] < 10} {
      lappend missing [get_full_name $pin]
    }
  }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "power: %d of %d pins annotated (%.2f%%)" $annotated $pins $share]
if {$share < $::env(POWER_LEAST_ANNOTATED)} {
  puts "power: too few pins annotated, the least is $::env(POWER_LEAST_ANNOTATED)%, for example [join $missing { }]"
  exit 1
}

# Groups

# The timer's groups, and the registers and clock gates of swap control
report_power
set out $::env(POWER_OUT)
set table [open $out/groups.tsv w]
puts $table "group\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set values [sta::design_power [sta::cmd_scene]]
foreach group {total registers logic clock macros pads} {
  puts $table [join [concat $group [lrange $values 0 3]] \t]
  set values [lrange $values 4 end]
}

# Synthesis keeps the unit's name on its registers and clock gates alone.
set swap [dict create gates {0 0 0} registers {0 0 0}]
set macros {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {$cell in {fakeram_256x64 fakeregfile_64x64}} {
    dict incr macros $cell
    continue
  }
  if {![string match u_swap.* [string map {\\ {}} [get_full_name $inst]]]} continue
  if {[string match ICG* $cell]} {
    set kind gates
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    set kind registers
  } else {
    continue
  }
  set power [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
  dict set swap $kind [lmap sum [dict get $swap $kind] part $power {expr {$sum + $part}}]
}
dict for {kind power} $swap {
  puts $table [join [concat swap_$kind $power [tcl::mathop::+ {*}$power]] \t]
}
close $table

set table [open $out/counts.tsv w]
puts $table "item\tcount"
dict for {cell count} $macros {
  puts $table "$cell\t$count"
}
puts $table "pins\t$pins"
puts $table "annotated_pins\t$annotated"
close $table
puts "power: groups in $out/groups.tsv"
