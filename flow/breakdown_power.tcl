# Power of every register in the workload, and again with only its clock pin
# toggling, at the typical corner of the sign-off power figure

set_thread_count $::env(BREAKDOWN_THREADS)
set signoff $::env(BREAKDOWN_SIGNOFF)

source [file join [file dirname [info script]] kit.tcl]
read_kit_lef
read_kit_liberty TT

read_db $::env(FLOW_IN)
read_spef $signoff/parasitics/TT.spef

# Port loads and the workload's activity as the sign-off power check set them

# The activity file sets each pin through the timer's internal calls, which
# this session may lack. The documented command does the same, with the rate
# given per nanosecond, and is called once for all pins of equal activity,
# since one call per pin takes minutes.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
set by_activity {}
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin rate duty} {
    dict lappend ::by_activity [list -pins $rate $duty] $pin
  }
  proc ::sta::set_power_input_port_activity {port rate duty} {
    dict lappend ::by_activity [list -input_ports $rate $duty] $port
  }
}
source $signoff/activity/activity.tcl
dict for {key objects} $by_activity {
  lassign $key option rate duty
  set_power_activity $option $objects -density [expr {$rate * 1e-9}] -duty $duty
}
puts "power: [dict size $by_activity] activity groups"

set registers {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  error "no registers in $::env(FLOW_IN)"
}

set powers {}
foreach inst $registers {
  dict set powers [get_full_name $inst] [sta::instance_power $inst [sta::cmd_scene]]
}

# Clock alone

# Every other pin of the registers keeps its duty but stops toggling, so the
# output nets carry no switching power and the internal power left is that
# of the clock pin.
set stopped {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}} continue
    if {[get_property $pin name] eq "CLK"} continue
    dict lappend stopped [lindex [get_property $pin activity] 1] $pin
  }
}
dict for {duty pins} $stopped {
  set_power_activity -pins $pins -density 0 -duty $duty
}

set table [open $::env(BREAKDOWN_OUT)/register_power.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w\tclock_switching_w"
foreach inst $registers {
  set name [get_full_name $inst]
  lassign [dict get $powers $name] internal switching leakage
  lassign [sta::instance_power $inst [sta::cmd_scene]] clock_internal clock_switching
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] \
    $internal $switching $leakage $clock_internal $clock_switching] \t]
}
close $table
puts "power: [llength $registers] registers"
