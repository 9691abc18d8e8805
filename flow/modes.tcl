# Both modes in one session: func on the slow and fast scenes that setup.tcl
# made, shift on two scenes of its own, so that every repair sees both

set_mode func
read_sdc $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
foreach mode {shift func} {
  set_mode $mode
  hooks_unknown
}
foreach {corner tag} {slow SS fast FF} {
  set libraries {}
  foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_${tag}_* $name]} {
      lappend libraries $name
    }
  }
  define_scene shift_$corner -mode shift -liberty [concat $libraries fakeram_256x64 fakeregfile_64x64]
}
set_mode func

# scan_en is held by case analysis in both modes, so the timer sees its tree
# as a constant and repair_design would leave its slew and load alone, while
# sign-off's electrical checks still count them. Design repair runs with the
# case analysis lifted.
proc repair_design_with_scan_enable {args} {
  foreach mode {shift func} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
  set_mode shift
  set_case_analysis 1 [get_ports scan_en]
  set_mode func
}
