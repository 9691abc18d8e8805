# A placed database whose draining flags no longer match the grant loop's
# pattern, for the self-test of the path class report

read_db $::env(BREAK_IN)

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match u_slot_ctrl.draining_q* $name]} {
    $inst rename [string map {draining_q drain_flag_q} $name]
    incr renamed
  }
}
if {!$renamed} {
  error "no instance matches u_slot_ctrl.draining_q*"
}
puts "renamed $renamed draining flags to drain_flag_q"

write_db $::env(BREAK_OUT)
